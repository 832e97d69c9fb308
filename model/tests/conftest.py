import os

import pytest

import dagg

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.environ.get("DAGG_TEST_BUILD", os.path.join(REPOSITORY, "build", "pytest"))


def pytest_configure(config):
    config.addinivalue_line("markers", "slow: full-length runs, selected with -m slow")


def pytest_collection_modifyitems(config, items):
    # Slow tests leave the default run, and any -m expression brings them back
    # under the user's own selection.
    if config.option.markexpr:
        return
    slow = [item for item in items if "slow" in item.keywords]
    if slow:
        config.hook.pytest_deselected(items=slow)
        items[:] = [item for item in items if "slow" not in item.keywords]


# reference CRCs

def mpeg2_crc_bytes(data, crc=0xFFFFFFFF):
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7 if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
    return crc


def mpeg2_crc_words(words):
    return mpeg2_crc_bytes(b"".join((w & 0xFFFFFFFF).to_bytes(4, "big") for w in words))


@pytest.fixture
def crc32_reference():
    return mpeg2_crc_words


@pytest.fixture
def crc32_reference_bytes():
    return mpeg2_crc_bytes


@pytest.fixture
def build_dir():
    os.makedirs(BUILD, exist_ok=True)
    return BUILD


@pytest.fixture
def model_dir():
    # We hand the subprocess the dagg that the tests import.
    return os.path.dirname(os.path.dirname(os.path.abspath(dagg.__file__)))
