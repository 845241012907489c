"""Model test setup"""

import sys
from pathlib import Path

# put the repository root on the path so that model imports without installing
ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))
