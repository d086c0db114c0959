# =====================================================================
# spec_sim.py
# Icarus build and run for the specification benches
# =====================================================================

import hashlib
import os
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "spec"


def rtl_root(variable):
    """RTL folder under test, from `variable` or the repository's own."""
    return pathlib.Path(os.environ.get(variable, ROOT / "rtl")).resolve()


def unit_sources(rtl, unit):
    folder = rtl / unit
    sources = sorted(folder.glob("*.v"))
    if not sources:
        pytest.fail(f"no Verilog sources in {folder}")
    return sources


def compile_bench(name, bench, rtl, unit, parameters):
    """Build one bench against the unit's sources. A build that fails, for
    example because the unit lacks a documented port, fails the test."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    sources = unit_sources(rtl, unit) + [bench]
    library = rtl / "common"
    digest = hashlib.sha1()
    for source in sources + sorted(library.glob("*.v")):
        digest.update(str(source).encode())
        digest.update(source.read_bytes())
    digest.update(repr(sorted(parameters.items())).encode())
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / f"{name}_{digest.hexdigest()[:12]}.vvp"
    if binary.exists():
        return binary
    top = bench.stem
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top, "-y", str(library)]
    command += [f"-P{top}.{key}={value}" for key, value in parameters.items()]
    command += [str(source) for source in sources]
    built = subprocess.run(command, capture_output=True, text=True)
    widths = [line for line in built.stderr.splitlines() if "expects" in line and "got" in line]
    if built.returncode != 0 or widths:
        binary.unlink(missing_ok=True)
        pytest.fail(f"bench {bench.name} does not build against {rtl / unit} (ports of the unit "
                    f"interfaces document missing or different?):\n{built.stderr[-3000:]}")
    return binary


def run_bench(binary, name, plusargs, timeout=1800):
    result = BUILD / f"{name}.out"
    result.unlink(missing_ok=True)
    arguments = [f"+{key}={value}" for key, value in plusargs.items()]
    done = subprocess.run(["vvp", "-n", str(binary), f"+result={result}"] + arguments,
                          capture_output=True, text=True, timeout=timeout)
    if done.returncode != 0 or "FATAL" in done.stdout:
        pytest.fail(f"simulation {name} failed:\n{done.stdout[-2000:]}{done.stderr[-2000:]}")
    if not result.exists():
        pytest.fail(f"simulation {name} wrote no result file")
    lines = result.read_text().splitlines()
    if not lines or lines[-1] != "END":
        pytest.fail(f"result of {name} has no END line")
    return lines[:-1]


def number(field):
    """Value of a hex field; None where a bit is unknown."""
    if any(c in field for c in "xXzZ"):
        return None
    return int(field, 16)


def write_vectors(path, words, width):
    digits = (width + 3) // 4
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))
