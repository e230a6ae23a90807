import pathlib
import sys

import pytest

MODEL = pathlib.Path(__file__).resolve().parent.parent
if str(MODEL) not in sys.path:
    sys.path.insert(0, str(MODEL))

import gen_cases  # noqa: E402


# Only a case reseeds the payload generator, so every test seeds it by its own name to get the same frames in any
# run and in any selection of tests.
@pytest.fixture(autouse=True)
def payload_seed(request):
    gen_cases.FILL.seed(f"{request.module.__name__}:{request.node.name}")
