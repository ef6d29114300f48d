import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODEL = os.path.join(ROOT, "model")
HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(ROOT, "tests", "cases")

for path in (MODEL, HERE):
    if path not in sys.path:
        sys.path.insert(0, path)


def case_names():
    """Committed case folders; a placeholder name keeps the tests failing when there are none."""
    names = []
    if os.path.isdir(CASES):
        names = sorted(name for name in os.listdir(CASES)
                       if os.path.isfile(os.path.join(CASES, name, "case.json")))
    return names or ["no-committed-case"]


def run_python(code, pure=False, timeout=600):
    """Run Python code in a fresh process with the model on the path; return stdout."""
    env = dict(os.environ)
    env["PYTHONPATH"] = os.pathsep.join([MODEL, HERE])
    env.pop("MOSAIC_PURE_PYTHON", None)
    if pure:
        env["MOSAIC_PURE_PYTHON"] = "1"
    result = subprocess.run([sys.executable, "-c", code], cwd=ROOT, env=env,
                            capture_output=True, text=True, timeout=timeout)
    if result.returncode:
        raise AssertionError(f"subprocess failed ({result.returncode}):\n{result.stderr}")
    return result.stdout


@pytest.fixture(scope="session")
def root():
    return ROOT


@pytest.fixture(scope="session")
def committed_cases():
    names = case_names()
    assert names != ["no-committed-case"], f"no committed cases under {CASES}"
    return names
