"""SLVT share check on small DEFs and netlists written here."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_slvt.py"


def write_def(path, design, masters):
    lines = [f"VERSION 5.8 ;", f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(masters)} ;"]
    for index, master in enumerate(masters):
        lines.append(f"    - cell_{index} {master} + PLACED ( {index * 54} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def cells(slvt, lvt, rvt):
    return (["NAND2xp5_ASAP7_75t_SL"] * slvt + ["INVx2_ASAP7_75t_L"] * lvt
            + ["DFFHQNx1_ASAP7_75t_R"] * rvt)


def run(*arguments):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


# Limit

def test_block_under_the_limit_passes(tmp_path):
    block = write_def(tmp_path / "block.def", "block", cells(32, 30, 38))
    code, out = run("block", block)
    assert code == 0, out
    assert out == "SLVT block: 32 of 100 cells, 32.0% (limit 32%) PASS"


def test_block_over_the_limit_fails(tmp_path):
    block = write_def(tmp_path / "block.def", "block", cells(33, 30, 37))
    code, out = run("block", block)
    assert code == 1
    assert out == "SLVT block: 33 of 100 cells, 33.0% (limit 32%) FAIL"


def test_taps_fill_and_decaps_are_left_out(tmp_path):
    physical = ["TAPCELL_ASAP7_75t_R"] * 50 + ["FILLERxp5_ASAP7_75t_R"] * 50 + ["DECAPx4_ASAP7_75t_SL"] * 20
    block = write_def(tmp_path / "block.def", "block", cells(40, 30, 30) + physical + ["fakeram_256x64"])
    code, out = run("block", block)
    assert code == 1
    assert "40 of 100 cells, 40.0%" in out and out.endswith("FAIL")


def test_netlist_over_the_limit_fails(tmp_path):
    netlist = tmp_path / "block.v"
    netlist.write_text(
        "module block (a, y);\n input a;\n output y;\n wire n1;\n"
        " INVx1_ASAP7_75t_SL \\u_lane0.fix (.A(a), .Y(n1));\n"
        " BUFx2_ASAP7_75t_R buffer (.A(n1), .Y(y));\n"
        "endmodule\n")
    code, out = run("block", netlist)
    assert code == 1
    assert out == "SLVT block: 1 of 2 cells, 50.0% (limit 32%) FAIL"


# Whole unit: each partition counted once an instance

def test_unit_counts_every_copy_of_a_partition(tmp_path):
    part = write_def(tmp_path / "part.def", "part", cells(20, 30, 50))
    top = write_def(tmp_path / "top.def", "top", cells(0, 0, 100) + ["part"] * 4)
    code, out = run("top", top, "--part", f"part={part}")
    assert code == 0, out
    assert out == ("SLVT top: 0 of 100 cells, 0.0%; part 20.0%; whole unit with 4 x part: 80 of 500 cells, 16.0% "
                   "(limit 32%) PASS")


def test_top_over_the_limit_fails(tmp_path):
    part = write_def(tmp_path / "part.def", "part", cells(30, 25, 45))
    top = write_def(tmp_path / "top.def", "top", cells(90, 0, 10) + ["part"] * 4)
    code, out = run("top", top, "--part", f"part={part}")
    assert code == 1
    assert out == ("SLVT top: 90 of 100 cells, 90.0%; part 30.0%; whole unit with 4 x part: 210 of 500 cells, 42.0% "
                   "(limit 32%) FAIL")


def test_partition_over_the_limit_fails_at_the_top(tmp_path):
    part = write_def(tmp_path / "part.def", "part", cells(40, 30, 30))
    top = write_def(tmp_path / "top.def", "top", cells(0, 0, 100) + ["part"] * 4)
    code, out = run("top", top, "--part", f"part={part}")
    assert code == 1
    assert out == ("SLVT top: 0 of 100 cells, 0.0%; part 40.0%; whole unit with 4 x part: 160 of 500 cells, 32.0% "
                   "(limit 32%) FAIL")


def test_partition_that_the_top_does_not_contain_fails(tmp_path):
    part = write_def(tmp_path / "part.def", "part", cells(1, 1, 1))
    top = write_def(tmp_path / "top.def", "top", cells(1, 1, 1))
    code, out = run("top", top, "--part", f"part={part}")
    assert code == 1
    assert "top has no instance of part" in out


# Inputs that can't be counted

def test_missing_file_fails(tmp_path):
    code, out = run("block", tmp_path / "absent.def")
    assert code == 1
    assert out.startswith("SLVT block: FAIL") and "does not exist" in out


def test_partition_without_its_file_fails(tmp_path):
    top = write_def(tmp_path / "top.def", "top", cells(0, 0, 100) + ["part"] * 4)
    code, out = run("top", top)
    assert code == 1
    assert "part (4), which is not a kit cell, a listed macro or a given partition" in out


def test_short_components_section_fails(tmp_path):
    block = write_def(tmp_path / "block.def", "block", cells(1, 1, 1))
    block.write_text(block.read_text().replace("COMPONENTS 3 ;", "COMPONENTS 4 ;"))
    code, out = run("block", block)
    assert code == 1
    assert "declares 4 components, 3 were read" in out


def test_other_design_fails(tmp_path):
    block = write_def(tmp_path / "block.def", "other", cells(1, 1, 1))
    code, out = run("block", block)
    assert code == 1
    assert "holds design other, not block" in out


def test_empty_design_fails(tmp_path):
    block = write_def(tmp_path / "block.def", "block", ["TAPCELL_ASAP7_75t_R"])
    code, out = run("block", block)
    assert code == 1
    assert "no standard cells counted" in out
