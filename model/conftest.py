# ============================================================================
# conftest.py : puts the model on the test import path
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
