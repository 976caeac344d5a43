"""Own checks of the release: each passes on a good input and fails on a bad one.

Run with pytest from the project's root (CI does).
"""
import json
import shutil
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def gds(stamp, xy=(0, 0)):
    """A small GDS stream with one structure and one boundary, dated stamp."""
    dates = struct.pack(">12h", *([stamp] * 12))
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),          # HEADER
        record(0x0102, dates),                           # BGNLIB
        record(0x0206, b"LIB\0"),                        # LIBNAME
        record(0x0502, dates),                           # BGNSTR
        record(0x0606, b"TOP\0"),                        # STRNAME
        record(0x0800),                                  # BOUNDARY
        record(0x0D02, struct.pack(">h", 1)),            # LAYER
        record(0x1003, struct.pack(">10i", xy[0], xy[1], 10, 0, 10, 10, 0, 10, xy[0], xy[1])),  # XY
        record(0x1100),                                  # ENDEL
        record(0x0700),                                  # ENDSTR
        record(0x0400),                                  # ENDLIB
    ])


def compare(tmp_path, first, second):
    a = tmp_path / "a.gds"
    b = tmp_path / "b.gds"
    a.write_bytes(first)
    b.write_bytes(second)
    return subprocess.run([sys.executable, str(ROOT / "scripts/compare_gds.py"), str(a), str(b)],
                          capture_output=True, text=True)


def test_gds_same_but_for_time_stamps(tmp_path):
    result = compare(tmp_path, gds(1), gds(2))
    assert result.returncode == 0, result.stdout
    assert "2 time stamps left out" in result.stdout


def test_gds_shape_moved(tmp_path):
    result = compare(tmp_path, gds(1), gds(1, xy=(0, 1)))
    assert result.returncode == 1
    assert "differs" in result.stdout


def test_gds_cut_off(tmp_path):
    result = compare(tmp_path, gds(1), gds(1)[:-4])
    assert result.returncode == 2


def run_variants(folder):
    return subprocess.run([sys.executable, str(ROOT / "scripts/check_design_variants.py")], cwd=folder,
                          capture_output=True, text=True)


def copy_designs(tmp_path):
    for name in ("design.json", "design_base.json", "design_1200.json", "design_m16.json"):
        shutil.copy(ROOT / name, tmp_path / name)


def test_design_variants_pass(tmp_path):
    copy_designs(tmp_path)
    result = run_variants(tmp_path)
    assert result.returncode == 0, result.stdout


def test_design_variant_drift_fails(tmp_path):
    copy_designs(tmp_path)
    grade = json.loads((tmp_path / "design_1200.json").read_text())
    grade["bench"]["seconds"] += 1
    (tmp_path / "design_1200.json").write_text(json.dumps(grade))
    result = run_variants(tmp_path)
    assert result.returncode == 1
    assert "design_1200.json: differs" in result.stdout


def test_derivative_drift_fails(tmp_path):
    copy_designs(tmp_path)
    derivative = json.loads((tmp_path / "design_m16.json").read_text())
    derivative["files"].append("rtl/extra.sv")
    (tmp_path / "design_m16.json").write_text(json.dumps(derivative))
    result = run_variants(tmp_path)
    assert result.returncode == 1
    assert "design_m16.json: differs" in result.stdout


def test_design_variant_missing_fails(tmp_path):
    copy_designs(tmp_path)
    (tmp_path / "design_base.json").unlink()
    assert run_variants(tmp_path).returncode == 1
