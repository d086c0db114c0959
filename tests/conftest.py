# ----------------------------------------------------------------------
# conftest.py  Known misses and the grouping of tests on workers
# ----------------------------------------------------------------------
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from known_misses import KNOWN_MISSES  # noqa: E402


# Files whose tests are spread over the pytest workers one by one. The
# digitizer link tests build their benches in a folder of their worker, and
# the host port tests build theirs under a name of their own before renaming
# it and give every run its own files, so no two workers write one file. The
# tests of any other file share their builds and stay together.
SPREAD = {"tests/unit/test_digitizer_link.py", "tests/unit/test_host_port.py"}


# Runs before pytest-xdist's own hook, which reads the groups
@pytest.hookimpl(tryfirst=True)
def pytest_collection_modifyitems(config, items):
    for item in items:
        reason = KNOWN_MISSES.get(item.nodeid)
        if reason is not None:
            item.add_marker(pytest.mark.xfail(reason=reason, strict=True))
        path = item.nodeid.split("::")[0]
        if path not in SPREAD:
            item.add_marker(pytest.mark.xdist_group(path))
