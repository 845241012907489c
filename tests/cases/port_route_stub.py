#!/usr/bin/env python3
# Port net with a stub route

import sys

# Write a small DEF whose port net clk is routed from its port at the wide rule (good), or is left as
# a one-point stub at the port or at the trunk's via stack, as the router wrote it after routing a
# routed database.
ROUTES = {
    "good": "+ ROUTED Metal3 ( 960 768180 0 ) ( 25440 * 200 )\n      NEW Metal2 TAPER ( 25440 768180 ) ( * 769020 )",
    "stub_port": "+ ROUTED Metal3 ( 960 768180 0 ) ( * * 200 )\n      NEW Metal2 TAPER ( 25440 768180 ) ( * 769020 )",
    "stub_via": "+ ROUTED Metal3 ( 25440 768180 0 ) ( * * 200 )\n      NEW Metal2 TAPER ( 25440 768180 ) ( * 769020 )",
    "taper": "+ ROUTED Metal3 TAPER ( 960 768180 0 ) ( 25440 * 200 )\n      NEW Metal2 TAPER ( 25440 768180 ) ( * 769020 )",
}

TEMPLATE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 1000000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal3 WIDTH 400 SPACING 420
    ;
END NONDEFAULTRULES
COMPONENTS 1 ;
    - clock_trunk_buffer_0 sg13g2_buf_16 + PLACED ( 24000 768000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 768180 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( clock_trunk_buffer_0 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      {route} ;
END NETS
END DESIGN
"""

if len(sys.argv) != 3 or sys.argv[1] not in ROUTES:
    sys.exit(f"usage: port_route_stub.py {'|'.join(ROUTES)} DEF")
with open(sys.argv[2], "w") as file:
    file.write(TEMPLATE.format(route=ROUTES[sys.argv[1]]))
print(f"port_route_stub: wrote the {sys.argv[1]} case to {sys.argv[2]}")
