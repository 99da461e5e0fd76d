"""Hand-off check on a small one-level hand-off written here, whole and with one view broken at a time."""

import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "handoff_check" / "check.py"
INPUTS = ROOT / "tests" / "checks" / "handoff"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Timing views of the small block, written by OpenSTA from its netlist, SPEF and functional SDC
VIEW = """set tag {tag}
set lib_dir {platform}/lib/NLDM
foreach vt {{RVT LVT SLVT}} {{
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${{vt}}_${{tag}}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${{vt}}_${{tag}}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${{vt}}_${{tag}}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${{vt}}_${{tag}}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${{vt}}_${{tag}}_nldm_220123.lib
}}
read_verilog {inputs}/blk.v
link_design blk
read_spef {inputs}/blk.spef
read_sdc {inputs}/blk_func.sdc
write_timing_model -library_name blk_{corner} {out}
"""


def manifest(folder):
    rows = ["path\tbytes\tsha256"]
    for path in sorted(folder.rglob("*")):
        if path.is_file() and path.name != "MANIFEST.tsv":
            rows.append(f"{path.relative_to(folder)}\t{path.stat().st_size}\t"
                        f"{hashlib.sha256(path.read_bytes()).hexdigest()}")
    (folder / "MANIFEST.tsv").write_text("\n".join(rows) + "\n")


@pytest.fixture(scope="module")
def good(tmp_path_factory):
    base = tmp_path_factory.mktemp("handoff")
    views = base / "views"
    level = views / "blk"
    level.mkdir(parents=True)
    for name in ("blk.v", "blk.spef", "blk.lef", "blk_func.sdc", "blk_mbist.sdc", "blk_shift.sdc"):
        shutil.copy(INPUTS / name, level / name)
    (level / "blk.gds").write_bytes(b"stands in for the layout, which the check reads only in the manifest")
    for corner, tag in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        script = base / f"view_{corner}.tcl"
        script.write_text(VIEW.format(tag=tag, platform=PLATFORM, inputs=INPUTS, corner=corner,
                                      out=level / f"blk_{corner}.lib"))
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                                text=True, timeout=300)
        assert result.returncode == 0 and (level / f"blk_{corner}.lib").is_file(), result.stdout[-2000:]
    (views / "blk.pins").write_text("clk W\n")
    manifest(views)
    layout = base / "layout" / "blk"
    layout.mkdir(parents=True)
    shutil.copy(INPUTS / "blk.def", layout / "final.def")
    return base


def broken(good, tmp_path, file, change, remanifest=True):
    """A copy of the good hand-off with one file changed; the manifest follows unless told not to."""
    views = tmp_path / "views"
    shutil.copytree(good / "views", views)
    path = views / file
    text = path.read_text()
    changed = change(text)
    assert changed != text
    path.write_text(changed)
    if remanifest:
        manifest(views)
    return views


def run(views, layout, tmp_path):
    command = [sys.executable, str(CHECK), "--handoff", str(views), "--layout", str(layout), "--level", "blk",
               "--top", "blk", "--out", str(tmp_path / "out")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines


def line(lines, start):
    found = [text for text in lines if text.startswith(start)]
    assert found, "\n".join(lines)
    return found[0]


def test_whole_handoff_passes(good, tmp_path):
    code, lines = run(good / "views", good / "layout", tmp_path)
    assert code == 0, "\n".join(lines)
    assert len(lines) == 12, "\n".join(lines)
    assert all(text.endswith(" PASS") for text in lines), "\n".join(lines)
    assert "9 pins" in line(lines, "Hand-off LEF blk:")
    assert re.search(r"hold -?\d+\.\d\d ps \(worst hold from \S+ to \S+/D: data path \d+\.\d\d, capture clock",
                     line(lines, "Hand-off netlist blk func:"))
    assert re.search(r" [1-9]\d* port slacks", line(lines, "Hand-off wrapper blk slow func:"))


def test_lef_without_a_pin_fails(good, tmp_path):
    views = broken(good, tmp_path, "blk/blk.lef", lambda text: re.sub(r"  PIN q\[1\]\n.*?  END q\[1\]\n", "", text,
                                                                      flags=re.S))
    code, lines = run(views, good / "layout", tmp_path)
    assert code == 1
    result = line(lines, "Hand-off LEF blk:")
    assert result.endswith(" FAIL") and "1 DEF pins missing (q[1])" in result, result


def test_lef_without_an_obstruction_layer_fails(good, tmp_path):
    views = broken(good, tmp_path, "blk/blk.lef", lambda text: text.replace("    LAYER M3 ;\n     RECT  0 0 10.8 10.8 ;\n", ""))
    code, lines = run(views, good / "layout", tmp_path)
    assert code == 1
    result = line(lines, "Hand-off LEF blk:")
    assert result.endswith(" FAIL") and "leave M3 open" in result, result


def test_lef_pin_on_another_side_fails(good, tmp_path):
    views = broken(good, tmp_path, "blk/blk.lef",
                   lambda text: text.replace("RECT  10.716 5.028 10.800 5.052", "RECT  0.000 5.028 0.084 5.052"))
    code, lines = run(views, good / "layout", tmp_path)
    result = line(lines, "Hand-off LEF blk:")
    assert code == 1 and result.endswith(" FAIL") and "1 pins on another side (y)" in result, result


def test_liberty_with_a_renamed_pin_fails(good, tmp_path):
    views = broken(good, tmp_path, "blk/blk_typical.lib", lambda text: text.replace('pin("y")', 'pin("y_out")'))
    code, lines = run(views, good / "layout", tmp_path)
    assert code == 1
    result = line(lines, "Hand-off Liberty blk_typical.lib:")
    assert result.endswith(" FAIL") and "netlist ports missing (y)" in result, result
    assert line(lines, "Hand-off Liberty blk_slow.lib:").endswith(" PASS")


def test_sdc_naming_a_missing_port_fails(good, tmp_path):
    views = broken(good, tmp_path, "blk/blk_mbist.sdc",
                   lambda text: text + "set_input_delay 100 -clock [get_clocks {clk}] [get_ports {b}]\n")
    code, lines = run(views, good / "layout", tmp_path)
    assert code == 1
    result = line(lines, "Hand-off netlist blk mbist:")
    assert result.endswith(" FAIL") and "SDC messages" in result and "'b' not found" in result, result
    assert line(lines, "Hand-off netlist blk func:").endswith(" PASS")


def test_sdc_without_an_output_budget_fails(good, tmp_path):
    views = broken(good, tmp_path, "blk/blk_func.sdc",
                   lambda text: text.replace("[get_ports {y q[*]}]\nset_output_delay 0", "[get_ports {q[*]}]\nset_output_delay 0"))
    code, lines = run(views, good / "layout", tmp_path)
    result = line(lines, "Hand-off netlist blk func:")
    assert code == 1 and result.endswith(" FAIL") and "1 outputs timed for setup or hold only (y)" in result, result


def test_sdc_without_any_budget_on_an_output_fails(good, tmp_path):
    views = broken(good, tmp_path, "blk/blk_func.sdc", lambda text: text.replace("[get_ports {y q[*]}]", "[get_ports {q[*]}]"))
    code, lines = run(views, good / "layout", tmp_path)
    result = line(lines, "Hand-off netlist blk func:")
    assert code == 1 and result.endswith(" FAIL") and "unconstrained endpoint" in result, result


def test_hold_path_names_its_input_delay_and_keeps_the_verdict(good, tmp_path):
    views = broken(good, tmp_path, "blk/blk_func.sdc",
                   lambda text: text.replace("set_input_delay 0 -clock [get_clocks {clk}] -min",
                                             "set_input_delay -60 -clock [get_clocks {clk}] -min"))
    code, lines = run(views, good / "layout", tmp_path)
    result = line(lines, "Hand-off netlist blk func:")
    assert code == 0 and result.endswith(" PASS"), result
    assert re.search(r"hold -\d+\.\d\d ps \(worst hold from \S+ to \S+: input delay -60\.00, data path", result), result


def test_hold_path_without_its_report_fails():
    sys.path.insert(0, str(CHECK.parent))
    import check
    rows = [["worst", "min", "-12.00"]]
    with pytest.raises(check.Failed, match="no report of the worst hold path"):
        check.hold_path(rows)
    rows.append(["hold_path", "a", "r0/D", "launch_edge", "0.00", "launch_clock", "0.00", "input_delay", "0.00",
                 "arrival", "none", "capture_clock", "0.02", "required", "21.38"])
    with pytest.raises(check.Failed, match="lacks a part of its slack"):
        check.hold_path(rows)


def test_spef_without_a_net_fails(good, tmp_path):
    views = broken(good, tmp_path, "blk/blk.spef",
                   lambda text: re.sub(r"\*D_NET r0_qn .*?\*END\n\n", "", text, flags=re.S))
    code, lines = run(views, good / "layout", tmp_path)
    result = line(lines, "Hand-off netlist blk shift:")
    assert code == 1 and result.endswith(" FAIL") and "1 unannotated drivers with loads (r0/QN)" in result, result


def test_optimistic_view_fails(good, tmp_path):
    def faster(text):
        start = text.index('pin("y")')
        end = text.index("pin(", start + 8)
        block = re.sub(r"\d+\.\d+", lambda match: f"{float(match.group(0)) * 0.8:.4f}", text[start:end])
        return text[:start] + block + text[end:]

    views = broken(good, tmp_path, "blk/blk_slow.lib", faster)
    code, lines = run(views, good / "layout", tmp_path)
    result = line(lines, "Hand-off wrapper blk slow func:")
    assert code == 1 and result.endswith(" FAIL") and "outside (y setup" in result, result


def test_changed_file_after_manifest_fails(good, tmp_path):
    views = broken(good, tmp_path, "blk/blk_shift.sdc", lambda text: text + "\n", remanifest=False)
    code, lines = run(views, good / "layout", tmp_path)
    result = line(lines, "Hand-off manifest:")
    assert code == 1 and result.endswith(" FAIL") and "1 sums differ (blk/blk_shift.sdc)" in result, result
