# =====================================================================
# conftest.py
# Model import path for the model tests
# =====================================================================

import os
import sys

# SPH_MODEL_PATH points the tests at another copy of the model, which is
# how a deliberately broken copy is checked to fail
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.environ.get("SPH_MODEL_PATH", os.path.join(ROOT, "model")))
