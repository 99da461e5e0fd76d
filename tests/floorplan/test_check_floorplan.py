"""The floorplan check on a small block: it passes the block as built and
fails on each fault put into it."""

import copy
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"
SETTINGS = ROOT / "tests" / "floorplan" / "settings.tcl"
LIMITS = ROOT / "signoff" / "vpu_lane_group.limits.toml"
TOP_SETTINGS = ROOT / "tests" / "floorplan" / "top_settings.tcl"
TOP_LIMITS = ROOT / "signoff" / "vpu_top.limits.toml"

MACRO = "fakeram_256x64"
KIT_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
FLOP = "SDFHx1_ASAP7_75t_R"


def block(flops=3):
    """Two SRAMs facing each other across the collar channel, a chain of
    scan flops in the channel from scan_in[0] through a buffer to
    scan_out[0], and the supplies on M6."""
    components = {
        "u_bank0.g_sram.u_sram.u_macro": (MACRO, (0.432, 0.540), "FN"),
        "u_bank2.g_sram.u_sram.u_macro": (MACRO, (33.568, 0.540), "N"),
        "scan_out_buffer_0": ("BUFx2_ASAP7_75t_R", (25.002, 10.260), "N"),
    }
    nets = {"clk": [("PIN", "clk")], "scan_en": [("PIN", "scan_en")]}
    previous = ("PIN", "scan_in[0]")
    for index in range(flops):
        name = f"chain_q\\[{index}\\]"
        row = index % 150
        components[name] = (FLOP, (19.008 + 1.35 * (index // 150), 1.080 + 0.27 * row), "N")
        nets["clk"].append((name, "CLK"))
        nets["scan_en"].append((name, "SE"))
        nets[f"scan_{index}"] = [previous, (name, "SI")]
        previous = (name, "QN")
    nets["scan_last"] = [previous, ("scan_out_buffer_0", "A")]
    nets["scan_out_net_0"] = [("scan_out_buffer_0", "Y"), ("PIN", "scan_out[0]")]
    pins = {
        "clk": ("INPUT", "M4", (50.720, 45.000)),
        "scan_en": ("INPUT", "M4", (50.720, 44.520)),
        "scan_in[0]": ("INPUT", "M4", (50.720, 44.040)),
        "scan_out[0]": ("OUTPUT", "M4", (50.720, 43.560)),
    }
    return {"die": (50.720, 46.980), "components": components, "nets": nets, "pins": pins,
            "supply_layers": ["M1", "M2", "M5", "M6"], "supply_pin_layer": "M6"}


def write_def(design, path):
    def dbu(value):
        return int(round(value * 1000))

    width, height = design["die"]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN vpu_lane_group ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {dbu(width)} {dbu(height)} ) ;"]
    lines.append(f"COMPONENTS {len(design['components'])} ;")
    for name, (master, (x, y), orient) in design["components"].items():
        status = "FIXED" if master == MACRO else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(design['pins']) + 2} ;")
    for name, (direction, layer, (x, y)) in design["pins"].items():
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"      + PORT + LAYER {design['supply_pin_layer']} ( -20000 -144 ) ( 20000 144 ) + FIXED ( 25360 3000 ) N ;")
    lines.append("END PINS")
    lines.append("SPECIALNETS 2 ;")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        wires = "\n      NEW ".join(f"{layer} 288 + SHAPE STRIPE ( 1000 3000 ) ( 40000 3000 )"
                                     for layer in design["supply_layers"])
        lines.append(f"    - {net} ( * {net} ) + USE {use}\n      + ROUTED {wires} ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(design['nets'])} ;")
    for net, connections in design["nets"].items():
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {net} {pins} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def top(channel=9.5):
    """Two blocks (SRAM outlines stand in for partitions) side by side under
    a strip, a channel apart, with the north and west pins of the top."""
    right = 0.432 + 16.72 + channel
    return {"die": (90.0, 60.0),
            "components": {"u_left": (MACRO, (0.432, 0.540), "N"), "u_right": (MACRO, (right, 0.540), "FN")},
            "nets": {"clk": [("PIN", "clk")]},
            "pins": {"cmd_valid": ("INPUT", "M5", (40.0, 60.0)), "cmd_ready": ("OUTPUT", "M7", (41.0, 60.0)),
                     "clk": ("INPUT", "M4", (0.0, 50.0))},
            "supply_layers": ["M1", "M2", "M7", "M8", "M9"], "supply_pin_layer": "M9"}


def run_check(tmp_path, design, level="vpu_lane_group", settings=SETTINGS, limits=LIMITS):
    def_file = tmp_path / "block.def"
    write_def(design, def_file)
    command = [sys.executable, CHECK, "--level", level, "--def", def_file, "--settings", settings, "--limits", limits]
    # The top's blocks are SRAM outlines here, so name their LEF in place of the partitions' abstracts,
    # which only a layout run writes
    if level == "vpu_top":
        command += ["--lef", KIT_LEF / f"{MACRO}.lef"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_block_passes(tmp_path):
    code, output = run_check(tmp_path, block())
    assert code == 0, output
    assert "chain scan_in[0]: 3 flops on clk" in output


def macro_turned(design):
    name = "u_bank0.g_sram.u_sram.u_macro"
    master, origin, _ = design["components"][name]
    design["components"][name] = (master, origin, "N")


def pin_moved(design):
    direction, layer, (x, y) = design["pins"]["scan_out[0]"]
    design["pins"]["scan_out[0]"] = (direction, layer, (0.0, y))


def pins_swapped(design):
    pins = design["pins"]
    enable, scan_in = pins["scan_en"], pins["scan_in[0]"]
    pins["scan_en"] = enable[:2] + scan_in[2:]
    pins["scan_in[0]"] = scan_in[:2] + enable[2:]


def cell_in_keepout(design):
    design["components"]["scan_out_buffer_0"] = ("BUFx2_ASAP7_75t_R", (44.0, 44.820), "N")


def cell_in_halo(design):
    design["components"]["scan_out_buffer_0"] = ("BUFx2_ASAP7_75t_R", (17.5, 10.260), "N")


def supply_on_m7(design):
    design["supply_layers"].append("M7")


def supply_pins_on_m5(design):
    design["supply_pin_layer"] = "M5"


def pin_on_m7(design):
    direction, _, location = design["pins"]["clk"]
    design["pins"]["clk"] = (direction, "M7", location)


def chain_to_wrong_port(design):
    design["pins"]["scan_out[1]"] = ("OUTPUT", "M4", (50.720, 43.080))
    design["nets"]["scan_out_net_0"][1] = ("PIN", "scan_out[1]")


def flop_off_chain(design):
    design["components"]["stray_q"] = (FLOP, (19.008, 20.0), "N")


def chain_on_synchronizer(design):
    last = "chain_q\\[2\\]"
    renamed = "u_sync.stage1_q\\[0\\]"
    design["components"][renamed] = design["components"].pop(last)
    for connections in design["nets"].values():
        for i, (instance, pin) in enumerate(connections):
            if instance == last:
                connections[i] = (renamed, pin)


def outline_grown(design):
    design["die"] = (60.0, 46.980)


FAULTS = {
    "macro_turned": (macro_turned, "is N, the settings give MY"),
    "pin_moved": (pin_moved, "pins off their side"),
    "pins_swapped": (pins_swapped, "leave the pin order"),
    "cell_in_keepout": (cell_in_keepout, "break a keep-out or halo"),
    "cell_in_halo": (cell_in_halo, "within the halo"),
    "supply_on_m7": (supply_on_m7, "supply wiring on M7"),
    "supply_pins_on_m5": (supply_pins_on_m5, "not M6"),
    "pin_on_m7": (pin_on_m7, "above M6"),
    "chain_to_wrong_port": (chain_to_wrong_port, "ends at scan_out[1]"),
    "flop_off_chain": (flop_off_chain, "on no chain"),
    "chain_on_synchronizer": (chain_on_synchronizer, "a synchronizer's first stage"),
    "outline_grown": (outline_grown, "the settings give 50.720 x 46.980"),
}


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_fault_fails(tmp_path, fault):
    change, message = FAULTS[fault]
    design = copy.deepcopy(block())
    change(design)
    code, output = run_check(tmp_path, design)
    assert code == 1, output
    assert message in output, output


def test_chain_over_limit_fails(tmp_path):
    code, output = run_check(tmp_path, block(flops=701))
    assert code == 1, output
    assert "holds 701 flops, over 700" in output, output


def test_unreadable_input_fails(tmp_path):
    result = subprocess.run([sys.executable, CHECK, "--level", "vpu_lane_group", "--def", tmp_path / "none.def",
                             "--settings", SETTINGS, "--limits", LIMITS],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2, result.stdout
    assert "cannot run" in result.stdout


def test_top_passes(tmp_path):
    code, output = run_check(tmp_path, top(), "vpu_top", TOP_SETTINGS, TOP_LIMITS)
    assert code == 0, output


def test_top_wide_channel_fails(tmp_path):
    design = top(channel=12.0)
    code, output = run_check(tmp_path, design, "vpu_top", TOP_SETTINGS, TOP_LIMITS)
    assert code == 1, output
    assert "channel of 12.00 um between u_left and u_right" in output, output


def test_top_aspect_fails(tmp_path):
    design = top()
    design["die"] = (60.0, 60.0)
    code, output = run_check(tmp_path, design, "vpu_top", TOP_SETTINGS, TOP_LIMITS)
    assert code == 1, output
    assert "not 3:2" in output, output
