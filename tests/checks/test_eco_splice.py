"""The test-enable ECO's cut and splice on a small DEF."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow" / "scripts"))
import eco_splice  # noqa: E402

# Driver pin around (1000, 500); the stack goes V1, a short M2 wire, V2, then a long M3 wire
TEST_NET = [
    "M1 ( 1000 500 ) VIA12",
    "M2 ( 1000 500 ) ( 1036 * )",
    "M2 ( 1036 500 ) VIA23",
    "M3 ( 1036 500 ) ( * 4000 )",
    "M3 ( 1036 4000 ) VIA23",
    "M1 ( 1036 4000 ) VIA12",
]
DRIVER_BOX = [990, 480, 1010, 520]

DEF_TEXT = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - te ( or Y ) ( icg SE ) + USE SIGNAL
      + ROUTED M1 ( 1000 500 ) VIA12
      NEW M2 ( 1000 500 ) ( 1036 * )
      NEW M2 ( 1036 500 ) VIA23
      NEW M3 ( 1036 500 ) ( * 4000 )
      NEW M2 ( 1036 4000 ) VIA23
      NEW M1 ( 1036 4000 ) VIA12 ;
    - se ( buf Y ) ( or B ) + USE SIGNAL
      + ROUTED M2 ( 800 500 ) ( 900 * )
      NEW M1 ( 800 500 ) VIA12
      NEW M1 ( 900 500 ) VIA12 ;
    - other ( a Y ) ( b A ) + USE SIGNAL ;
END NETS
END DESIGN
"""

PLAN = """net te driver {or Y} driver_box {990 480 1010 520} loads {{icg SE}} sources se
landing {or B} scan_net se center {900 500} box {890 300 910 700} delays 0
landing {buf Y} scan_net se center {800 500} box {790 300 810 700} delays 0
"""


def test_cut_on_m2_stops_at_the_first_via():
    kept, removed, node = eco_splice.cut_driver(TEST_NET, DRIVER_BOX, "M2")
    assert removed == ["M1 ( 1000 500 ) VIA12", "M2 ( 1000 500 ) ( 1036 * )"]
    assert node == ("M2", 1036, 500)
    assert "M2 ( 1036 500 ) VIA23" in kept


def test_cut_on_m3_takes_the_via():
    kept, removed, node = eco_splice.cut_driver(TEST_NET, DRIVER_BOX, "M3")
    assert "M2 ( 1036 500 ) VIA23" in removed
    assert node == ("M3", 1036, 500)


def test_cut_fails_without_a_via_on_the_pin():
    with pytest.raises(eco_splice.Failed):
        eco_splice.cut_driver(TEST_NET, [0, 0, 10, 10], "M2")


def test_cut_fails_on_an_unknown_statement():
    with pytest.raises(eco_splice.Failed):
        eco_splice.cut_driver(TEST_NET + ["M2 MASK 2 ( 5 5 ) ( 9 * )"], DRIVER_BOX, "M2")


def run(tmp_path, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "scripts" / "eco_splice.py"), *arguments],
                          capture_output=True, text=True, cwd=tmp_path)


def test_cut_and_splice(tmp_path):
    (tmp_path / "start.def").write_text(DEF_TEXT)
    (tmp_path / "plan.txt").write_text(PLAN)
    result = run(tmp_path, "cut", "--start", "start.def", "--plan", "plan.txt", "--cut-def", "cut.def",
                 "--jumpers", "jumpers.txt")
    assert result.returncode == 0, result.stderr
    jumpers = (tmp_path / "jumpers.txt").read_text()
    assert "landing {or B}" in jumpers and "route_layer M2" in jumpers
    cut = (tmp_path / "cut.def").read_text()
    assert "( or Y )" not in cut

    # The router's jumper, as the scratch layout would hold it
    routed = DEF_TEXT.replace("NETS 3 ;", "NETS 4 ;").replace(
        "END NETS", "    - eco_jumper_0 ( or B ) + USE SIGNAL\n      + ROUTED M2 ( 900 500 ) ( 1036 * ) ;\nEND NETS")
    (tmp_path / "routed.def").write_text(routed)
    result = run(tmp_path, "splice", "--start", "start.def", "--plan", "plan.txt", "--jumpers", "jumpers.txt",
                 "--routed", "routed.def", "--out", "out.def", "--report", "report.txt")
    assert result.returncode == 0, result.stderr
    out = (tmp_path / "out.def").read_text()
    se = out[out.index("- se "):out.index("- other")]
    assert "( icg SE )" in se and "M2 ( 900 500 ) ( 1036 * )" in se and "M3 ( 1036 500 ) ( * 4000 )" in se
    assert "- te ( or Y ) + USE SIGNAL ;" in out


def test_splice_fails_on_an_unrouted_jumper(tmp_path):
    (tmp_path / "start.def").write_text(DEF_TEXT)
    (tmp_path / "plan.txt").write_text(PLAN)
    run(tmp_path, "cut", "--start", "start.def", "--plan", "plan.txt", "--cut-def", "cut.def", "--jumpers", "jumpers.txt")
    routed = DEF_TEXT.replace("END NETS", "    - eco_jumper_0 ( or B ) + USE SIGNAL ;\nEND NETS")
    (tmp_path / "routed.def").write_text(routed)
    result = run(tmp_path, "splice", "--start", "start.def", "--plan", "plan.txt", "--jumpers", "jumpers.txt",
                 "--routed", "routed.def", "--out", "out.def", "--report", "report.txt")
    assert result.returncode == 1
    assert "was not routed" in result.stderr
