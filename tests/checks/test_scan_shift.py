"""Scan shift simulation on small stitched netlists written here."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUNNER = ROOT / "scripts" / "scan_shift_sim" / "run.py"

FLOP = "SDFHx1_ASAP7_75t_R"


def chain_netlist(name, flops=3, scan_enable=None, gate_test=None, invert_after=None, tail_inverter=False):
    """scan_in[0] through a buffer and a chain of scan flops to scan_out[0]. scan_enable maps a flop to
    the net on its SE pin, gate_test puts every flop behind a clock gate held off with that net on its
    SE pin, invert_after puts an inverter after that flop, and tail_inverter one before scan_out."""
    scan_enable = scan_enable or {}
    lines = [f"module {name} (clk, scan_en, test_mode, enable, scan_in, scan_out);",
             " input clk;", " input scan_en;", " input test_mode;", " input enable;",
             " input [0:0] scan_in;", " output [0:0] scan_out;"]
    clock = "clk"
    if gate_test is not None:
        lines.append(f" ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE({gate_test}), .GCLK(gated));")
        clock = "gated"
    lines.append(" BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]), .Y(chain_0));")
    previous = "chain_0"
    for index in range(flops):
        enable = scan_enable.get(index, "scan_en")
        lines.append(f" {FLOP} \\chain_q[{index}]$_DFF_P_  (.CLK({clock}), .D(enable), .QN(q_{index}), "
                     f".SE({enable}), .SI({previous}));")
        previous = f"q_{index}"
        if index == invert_after:
            lines.append(f" INVx1_ASAP7_75t_R invert_{index} (.A(q_{index}), .Y(n_{index}));")
            previous = f"n_{index}"
    if tail_inverter:
        lines.append(f" INVx1_ASAP7_75t_R tail (.A({previous}), .Y(tail_net));")
        previous = "tail_net"
    lines.append(f" BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A({previous}), .Y(scan_out_net_0));")
    lines.append(" TAPCELL_ASAP7_75t_R tap_0 ();")
    lines += [" assign scan_out[0] = scan_out_net_0;", "endmodule", ""]
    return "\n".join(lines)


def chain_list(flops, index=0):
    return f"scan_in[{index}] -> scan_out[{index}]  clk H  {flops:6d} flops  chain_q\\[0\\]$_DFF_P_ ... end\n"


def case(tmp_path, netlist, flops):
    (tmp_path / "block.v").write_text(netlist)
    (tmp_path / "chains.txt").write_text(chain_list(flops))
    return tmp_path / "block.v", tmp_path / "chains.txt"


def run(level, netlist, chains, tmp_path, *extra):
    result = subprocess.run([sys.executable, str(RUNNER), level, str(netlist), str(chains),
                             "--out", str(tmp_path / "out"), *map(str, extra)],
                            capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout.strip()


# Chains that shift

def test_chain_with_an_inverter_passes(tmp_path):
    netlist, chains = case(tmp_path, chain_netlist("block", flops=5, invert_after=2), 5)
    code, out = run("block", netlist, chains, tmp_path)
    assert code == 0, out
    assert out == "Scan shift block: 1 chains, 5 flops, 256 bits checked at the scan outputs, 0 wrong PASS"
    assert (tmp_path / "out" / "chains.txt").read_text() == "0 0 5 0\n"


def test_flops_behind_a_clock_gate_opened_by_scan_en_pass(tmp_path):
    netlist, chains = case(tmp_path, chain_netlist("block", gate_test="scan_en"), 3)
    code, out = run("block", netlist, chains, tmp_path)
    assert code == 0, out


def test_partition_chain_through_the_top_passes(tmp_path):
    part = tmp_path / "part.v"
    part.write_text(chain_netlist("part", flops=4))
    part_chains = tmp_path / "part_chains.txt"
    part_chains.write_text(chain_list(4))
    top = tmp_path / "top.v"
    top.write_text("\n".join([
        "module top (clk, scan_en, scan_in, scan_out);", " input clk;", " input scan_en;",
        " input [1:0] scan_in;", " output [1:0] scan_out;",
        " INVx1_ASAP7_75t_R entry (.A(scan_in[0]), .Y(into_part));",
        " part u_part (.clk(clk), .scan_en(scan_en), .test_mode(1'b0), .enable(1'b0), .scan_in({into_part}),"
        " .scan_out({from_part}));",
        " BUFx2_ASAP7_75t_R exit (.A(from_part), .Y(scan_out[0]));",
        f" {FLOP} own_q (.CLK(clk), .D(1'b0), .QN(own_out), .SE(scan_en), .SI(scan_in[1]));",
        " assign scan_out[1] = own_out;", "endmodule", ""]))
    top_chains = tmp_path / "top_chains.txt"
    top_chains.write_text(chain_list(1, index=1))
    code, out = run("top", top, top_chains, tmp_path, "--part", "part", part, part_chains)
    assert code == 0, out
    assert out == "Scan shift top: 2 chains, 5 flops, 515 bits checked at the scan outputs, 0 wrong PASS"
    assert (tmp_path / "out" / "chains.txt").read_text() == "0 0 4 1\n1 1 1 1\n"


def test_chain_ending_in_an_inverter_passes(tmp_path):
    netlist, chains = case(tmp_path, chain_netlist("block", tail_inverter=True), 3)
    code, out = run("block", netlist, chains, tmp_path)
    assert code == 0, out
    assert (tmp_path / "out" / "chains.txt").read_text() == "0 0 3 0\n"


# Chains that must fail

def test_flop_without_scan_enable_fails(tmp_path):
    netlist, chains = case(tmp_path, chain_netlist("block", scan_enable={1: "1'b0"}), 3)
    code, out = run("block", netlist, chains, tmp_path)
    assert code == 1
    assert out.startswith("Scan shift block: 1 chains, 3 flops, 256 bits checked") and "FAIL" in out
    assert "0 wrong" not in out


def test_clock_gate_left_closed_fails(tmp_path):
    netlist, chains = case(tmp_path, chain_netlist("block", gate_test="1'b0"), 3)
    code, out = run("block", netlist, chains, tmp_path)
    assert code == 1
    assert " 0 wrong" not in out and "FAIL" in out


def test_partition_missing_from_the_top_chain_fails(tmp_path):
    top = tmp_path / "top.v"
    top.write_text("\n".join([
        "module top (clk, scan_en, scan_in, scan_out);", " input clk;", " input scan_en;",
        " input [0:0] scan_in;", " output [0:0] scan_out;",
        " part u_part (.clk(clk), .scan_en(scan_en), .test_mode(1'b0), .enable(1'b0), .scan_in(scan_in),"
        " .scan_out(scan_out));", "endmodule", ""]))
    top_chains = tmp_path / "top_chains.txt"
    top_chains.write_text(chain_list(0, index=0))
    code, out = run("top", top, top_chains, tmp_path)
    assert code == 1
    assert out == "Scan shift top: FAIL, top: net scan_in[0] leads to 0 chain stops"


def test_chain_list_length_differs_fails(tmp_path):
    netlist, chains = case(tmp_path, chain_netlist("block", flops=3), 4)
    code, out = run("block", netlist, chains, tmp_path)
    assert code == 1
    assert out == "Scan shift block: FAIL, scan_in[0] passes 3 flops in the netlist, the chain lists give 4"


def test_broken_chain_fails(tmp_path):
    netlist = chain_netlist("block", flops=3).replace(".SI(q_0)", ".SI(enable)")
    netlist, chains = case(tmp_path, netlist, 3)
    code, out = run("block", netlist, chains, tmp_path)
    assert code == 1
    assert out.startswith("Scan shift block: FAIL, block: net q_0 leads to 0 chain stops")


def test_missing_netlist_fails(tmp_path):
    (tmp_path / "chains.txt").write_text(chain_list(3))
    code, out = run("block", tmp_path / "absent.v", tmp_path / "chains.txt", tmp_path)
    assert code == 1
    assert out == f"Scan shift block: FAIL, {tmp_path / 'absent.v'} does not exist"


def test_unparsed_chain_list_fails(tmp_path):
    netlist, chains = case(tmp_path, chain_netlist("block"), 3)
    chains.write_text("scan_in[0] to scan_out[0]\n")
    code, out = run("block", netlist, chains, tmp_path)
    assert code == 1
    assert "unparsed line" in out


def test_falling_edge_chain_fails(tmp_path):
    netlist, chains = case(tmp_path, chain_netlist("block"), 3)
    chains.write_text(chain_list(3).replace(" clk H ", " clk L "))
    code, out = run("block", netlist, chains, tmp_path)
    assert code == 1
    assert "chain 0 shifts on the falling edge" in out
