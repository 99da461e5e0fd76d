"""scan_en timing: inputs, the clock gate views and the session output it must refuse."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import scan_en_timing  # noqa: E402
from flat_timing import Failed  # noqa: E402

GROUP = ("Scan enable group: level={level} kind={kind} clock=clk period=10000.0 setup_pins=4 hold_pins=4 "
         "setup_slack=7600.0 setup_endpoint=u_gate.u_icg/SE setup_port=2200.0 setup_latency=130.0 "
         "setup_library=50.0 hold_slack={hold} hold_endpoint=u_gate.u_icg/SE hold_port=170.0 hold_latency=150.0 "
         "hold_library=-40.0 arrival_min=260.0 arrival_max=2350.0")


def session(level="vpu_lane_group", hold="80.0", extra=(), done=True):
    lines = ["Warning: the kit's views", "Scan enable budget: clock=clk min=-27.0 max=2000.0 reference=r_q/CLK"]
    for kind in ("gate", "flop"):
        lines.append(f"Scan enable pins: level={level} kind={kind} found=4 unreached=0")
        lines.append(GROUP.format(level=level, kind=kind, hold=hold))
    lines += [*extra, "Scan enable annotation: bare=0 partial=0"]
    if done:
        lines.append("Scan enable done: run")
    return "\n".join(lines)


def test_session_is_read():
    result = scan_en_timing.parse(session(), "run.log", ["vpu_lane_group"])
    assert result["budget"]["min"] == -27.0
    assert [group["kind"] for group in result["groups"]] == ["gate", "flop"]
    assert result["groups"][0]["hold_slack"] == 80.0


def test_hold_miss_and_window():
    result = scan_en_timing.parse(session(hold="-12.5"), "run.log", ["vpu_lane_group"])
    derived = scan_en_timing.derive(result["groups"][0], result["budget"])
    assert derived["hold_miss"] == 12.5
    assert derived["earliest_switch"] == 182.5
    assert derived["settle_before_edge"] == 200.0
    assert derived["min_delay_needed"] == -14.5
    assert derived["max_delay_allowed"] == 9600.0


def test_unreached_gate_fails():
    text = session(extra=["Scan enable pins: level=vpu_lane_group kind=gate found=4 unreached=4",
                          "Scan enable unreached: level=vpu_lane_group kind=gate pin=u_gate.u_icg/SE value=1"])
    with pytest.raises(Failed, match=r"4 of 4 clock gate SE pins .* no path to u_gate.u_icg/SE \(constant 1\)"):
        scan_en_timing.parse(text, "run.log", ["vpu_lane_group"])


def test_level_without_gates_fails():
    text = session().replace("Scan enable pins: level=vpu_lane_group kind=gate found=4 unreached=0\n", "")
    with pytest.raises(Failed, match="vpu_lane_group has no clock gate SE pin"):
        scan_en_timing.parse(text, "run.log", ["vpu_lane_group"])


@pytest.mark.parametrize("line", ["Scan enable group: level=vpu_lane_group slack 80",
                                  "Scan enable annotation: bare=0",
                                  "Scan enable budget: clock=clk min=-27.0 max=two reference=r_q/CLK",
                                  "Scan enable paths: 4"])
def test_unparsed_line_fails(line):
    with pytest.raises(Failed, match="unparsed line"):
        scan_en_timing.parse(session(extra=[line]), "run.log", ["vpu_lane_group"])


def test_session_cut_short_fails():
    with pytest.raises(Failed, match="stopped before its end"):
        scan_en_timing.parse(session(done=False), "run.log", ["vpu_lane_group"])


def test_missing_parasitics_fail():
    with pytest.raises(Failed, match="3 loaded drivers without parasitics"):
        scan_en_timing.parse(session().replace("bare=0", "bare=3"), "run.log", ["vpu_lane_group"])


CELL = """  cell (ICGx{size}_ASAP7_75t_R) {{
    pin (GCLK) {{
      timing () {{
        related_pin : "CLK";
        timing_type : combinational_fall;
{when}      }}
    }}
  }}
"""
WHEN = '        when : "(ENA) + (!ENA * SE)";\n'


def views(folder, second_when):
    lib = folder / "lib" / "NLDM"
    lib.mkdir(parents=True)
    text = CELL.format(size=1, when=WHEN) + CELL.format(size=2, when=WHEN if second_when else "")
    for corner in ("SS", "FF"):
        for vt in ("RVT", "LVT", "SLVT"):
            (lib / scan_en_timing.SEQ_LIB.format(vt=vt, tag=corner)).write_text(text)
    return folder


def test_gate_arcs_lose_their_condition(tmp_path):
    folder = scan_en_timing.sequential_views(tmp_path / "out", views(tmp_path / "kit", True))
    text = (folder / scan_en_timing.SEQ_LIB.format(vt="RVT", tag="SS")).read_text()
    assert "when" not in text and text.count("combinational_fall") == 2


def test_gate_view_of_another_form_fails(tmp_path):
    with pytest.raises(Failed, match="took the condition off 1 clock gate arcs, for 2 gates"):
        scan_en_timing.sequential_views(tmp_path / "out", views(tmp_path / "kit", False))


def test_missing_spef_fails(tmp_path):
    for level in ("vpu_lane_group", "vpu_permute", "vpu_top"):
        (tmp_path / level).mkdir()
        (tmp_path / level / "final.v").write_text("")
        if level != "vpu_permute":
            (tmp_path / level / "final.spef").write_text("")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_en_timing.py"), str(tmp_path),
                             "--out", str(tmp_path / "out")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert result.stdout.strip() == f"Scan enable timing: FAIL, {tmp_path / 'vpu_permute' / 'final.spef'} does not exist"
