"""Functional SRAM path check on a small placed block written here."""

import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_sram_paths.sh"
PLACE = ROOT / "tests" / "checks" / "place_case.tcl"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

FLOP = "DFFHQNx1_ASAP7_75t_R"

SDC = """set_cmd_units -time ps -capacitance fF
create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports {{address enable}}]
set_output_delay 0 -clock clk [get_ports read_out]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
"""


def netlist(read_buffers=0, address_buffers=0, gate=True, gate_buffers=0):
    """One SRAM behind pin registers and its clock gate, with read_buffers buffers between its first read
    data bit and the register that takes it, address_buffers between the first address register and its
    pin, and gate_buffers between the chip-enable register and the gate's enable."""
    lines = ["module sram_case (clk, address, enable, scan_en, read_out);", " input clk;", " input address;",
             " input enable;", " input scan_en;", " output read_out;", " wire [63:0] read_data;", " wire [7:0] address_q;",
             " wire [63:0] data_q;"]
    for bit in range(1, 8):
        lines.append(f" {FLOP} address_q_{bit} (.CLK(clk), .D(address), .QN(address_q[{bit}]));")
    previous = "address_0"
    lines.append(f" {FLOP} address_q_0 (.CLK(clk), .D(address), .QN({previous}));")
    for index in range(address_buffers):
        lines.append(f" BUFx2_ASAP7_75t_R address_buffer_{index} (.A({previous}), .Y(address_{index + 1}));")
        previous = f"address_{index + 1}"
    lines.append(f" BUFx2_ASAP7_75t_R address_pin (.A({previous}), .Y(address_q[0]));")
    for bit in range(64):
        lines.append(f" {FLOP} data_q_{bit} (.CLK(clk), .D(address), .QN(data_q[{bit}]));")
    lines.append(f" {FLOP} write_q (.CLK(clk), .D(enable), .QN(write_enable));")
    lines.append(f" {FLOP} chip_q (.CLK(clk), .D(enable), .QN(chip_enable));")
    macro_clock = "clk"
    if gate:
        previous = "chip_enable"
        for index in range(gate_buffers):
            lines.append(f" BUFx2_ASAP7_75t_R gate_buffer_{index} (.A({previous}), .Y(gate_enable_{index}));")
            previous = f"gate_enable_{index}"
        lines.append(f" ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA({previous}), .SE(scan_en), .GCLK(macro_clk));")
        macro_clock = "macro_clk"
    lines.append(f" fakeram_256x64 u_macro (.clk({macro_clock}), .addr_in(address_q), .wd_in(data_q),"
                 " .we_in(write_enable), .ce_in(chip_enable), .rd_out(read_data));")
    previous = "read_data[0]"
    for index in range(read_buffers):
        lines.append(f" BUFx2_ASAP7_75t_R read_buffer_{index} (.A({previous}), .Y(read_{index}));")
        previous = f"read_{index}"
    lines.append(f" {FLOP} read_q (.CLK(clk), .D({previous}), .QN(read_out));")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def place(tmp_path, text, macro_places="u_macro 2.16 8.64"):
    source = tmp_path / "sram_case.v"
    source.write_text(text)
    def_file = tmp_path / "sram_case.def"
    env = {**os.environ, "PLATFORM_DIR": str(PLATFORM), "NETLIST": str(source), "TOP": "sram_case",
           "DIE_SIZE": "60", "MACRO_PLACES": macro_places, "DEF_FILE": str(def_file),
           "EXTRA_LEFS": "", "EXTRA_LIBS": "", "ABSTRACT_LEF": ""}
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(PLACE)],
                            env=env, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0 and def_file.is_file(), result.stdout[-2000:]
    return def_file


def run(tmp_path, def_file, period, *spef):
    sdc = tmp_path / "sram_case.sdc"
    sdc.write_text(SDC.format(period=period))
    result = subprocess.run(["bash", str(CHECK), "--sdc", str(sdc), "--out", str(tmp_path / "out"), "sram_case",
                             str(def_file), *map(str, spef)], capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout.strip()


def test_paths_with_registers_at_the_pins_pass(tmp_path):
    def_file = place(tmp_path, netlist())
    code, out = run(tmp_path, def_file, 420)
    assert code == 0, out
    assert out.startswith("SRAM paths sram_case (func, SS, placement estimates, ideal clocks): read data ")
    assert "estimate (typical-only SRAM view) (limit 45 ps) PASS" in out


def test_logic_on_the_read_data_fails(tmp_path):
    def_file = place(tmp_path, netlist(read_buffers=4))
    code, out = run(tmp_path, def_file, 420)
    assert code == 1, out
    slack = float(out.split("read data ")[1].split(" ps")[0])
    assert slack < 45, out
    assert out.endswith("(limit 45 ps) FAIL")


def test_logic_before_the_address_pin_fails(tmp_path):
    # Positive slack under the margin fails as well
    def_file = place(tmp_path, netlist(address_buffers=7))
    code, out = run(tmp_path, def_file, 420)
    assert code == 1, out
    slack = float(out.split("address, data, enables and gate enables ")[1].split(" ps")[0])
    assert 0 < slack < 45, out
    assert out.endswith("(limit 45 ps) FAIL")


def test_logic_before_the_gate_enable_fails(tmp_path):
    def_file = place(tmp_path, netlist(gate_buffers=12))
    code, out = run(tmp_path, def_file, 420)
    assert code == 1
    assert "gate enable" in (tmp_path / "out" / "sram_paths.txt").read_text()
    assert out.endswith("(limit 45 ps) FAIL")


def test_macro_without_clock_gate_fails(tmp_path):
    def_file = place(tmp_path, netlist(gate=False))
    code, out = run(tmp_path, def_file, 420)
    assert code == 1
    assert out.endswith("u_macro/clk is not driven by a clock gate")


def test_unclocked_macro_fails(tmp_path):
    def_file = place(tmp_path, netlist())
    sdc = tmp_path / "sram_case.sdc"
    sdc.write_text("set_cmd_units -time ps -capacitance fF\n")
    result = subprocess.run(["bash", str(CHECK), "--sdc", str(sdc), "--out", str(tmp_path / "out"), "sram_case",
                             str(def_file)], capture_output=True, text=True, timeout=900)
    assert result.returncode == 1
    assert result.stdout.startswith("SRAM paths sram_case: FAIL, OpenROAD stopped with exit 1: ")
    assert result.stdout.strip().endswith("u_macro has no constrained read data path")


def test_block_without_sram_fails(tmp_path):
    text = "\n".join(["module sram_case (clk, address, enable, read_out);", " input clk;", " input address;",
                      " input enable;", " output read_out;",
                      f" {FLOP} read_q (.CLK(clk), .D(address), .QN(read_out));", "endmodule", ""])
    def_file = place(tmp_path, text, macro_places="")
    code, out = run(tmp_path, def_file, 420)
    assert code == 1
    assert out.endswith("sram_case contains no SRAM macro")


def test_missing_def_fails(tmp_path):
    code, out = run(tmp_path, tmp_path / "absent.def", 420)
    assert code == 1
    assert out == f"SRAM paths sram_case: FAIL, {tmp_path / 'absent.def'} does not exist"


def test_missing_spef_fails(tmp_path):
    def_file = place(tmp_path, netlist())
    code, out = run(tmp_path, def_file, 420, tmp_path / "absent.spef")
    assert code == 1
    assert out == f"SRAM paths sram_case: FAIL, {tmp_path / 'absent.spef'} does not exist"


def test_other_design_fails(tmp_path):
    def_file = place(tmp_path, netlist())
    sdc = tmp_path / "sram_case.sdc"
    sdc.write_text(SDC.format(period=420))
    result = subprocess.run(["bash", str(CHECK), "--sdc", str(sdc), "--out", str(tmp_path / "out"), "other",
                             str(def_file)], capture_output=True, text=True, timeout=900)
    assert result.returncode == 1
    assert "holds sram_case, not other" in result.stdout


def test_parasitics_of_another_layout_fail(tmp_path):
    def_file = place(tmp_path, netlist())
    spef = tmp_path / "other.spef"
    spef.write_text("\n".join(['*SPEF "IEEE 1481-1998"', '*DESIGN "other"', '*DATE "0"', '*VENDOR "none"',
                               '*PROGRAM "none"', '*VERSION "0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /",
                               "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
                               "*R_UNIT 1 KOHM", "*L_UNIT 1 UH", "", "*D_NET other_net 1.0", "*CONN",
                               "*P other_port I", "*CAP", "1 other_net:1 1.0", "*END", ""]))
    code, out = run(tmp_path, def_file, 420, spef)
    assert code == 1
    assert out.startswith("SRAM paths sram_case: FAIL, OpenROAD stopped with exit 1: ")
    assert out.endswith("loaded drivers have no parasitics")


def macro_clocks(tmp_path, def_file):
    sdc = tmp_path / "sram_case.sdc"
    sdc.write_text(SDC.format(period=420))
    env = {**os.environ, "LEVEL": "sram_case", "DEF_FILE": str(def_file), "SDC_FILE": str(sdc),
           "REPORT_FILE": str(tmp_path / "macro_clocks.txt"), "PLATFORM_DIR": str(PLATFORM)}
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                             str(ROOT / "scripts" / "macro_clocks.tcl")], env=env, capture_output=True, text=True,
                            timeout=600)
    return result.returncode, result.stdout


def test_macro_clocks_read_the_gated_macro(tmp_path):
    def_file = place(tmp_path, netlist())
    code, out = macro_clocks(tmp_path, def_file)
    assert code == 0, out[-2000:]
    assert "Macro clocks sram_case (func, SS, placement estimates, ideal clocks): 1 macros" in out
    assert "74 pin registers" in (tmp_path / "macro_clocks.txt").read_text()


def test_macro_clocks_fail_without_a_macro(tmp_path):
    text = "\n".join(["module sram_case (clk, address, enable, read_out);", " input clk;", " input address;",
                      " input enable;", " output read_out;",
                      f" {FLOP} read_q (.CLK(clk), .D(address), .QN(read_out));", "endmodule", ""])
    def_file = place(tmp_path, text, macro_places="")
    code, out = macro_clocks(tmp_path, def_file)
    assert code != 0
    assert "sram_case contains no SRAM macro" in out
    assert "Macro clocks sram_case" not in out
