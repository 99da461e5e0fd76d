"""SRAM access duty and predicted power on small power run folders written here."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "macro_duty.py"

# A macro model in the kit's style, with made-up round figures: 2.0 pJ at each clock edge and
# 100 uW of leakage
LIBERTY = """library(NAME) {
    time_unit : "1ns";
    voltage_unit : "1V";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    default_cell_leakage_power : 0;
    power_lut_template(NAME_energy_template_clkslew) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }
cell(NAME) {
    area : 100.0;
    pin(clk)   {
        direction : input;
        clock : true;
        internal_power(){
            rise_power(NAME_energy_template_clkslew) {
                index_1 ("0.009, 0.227");
                values ("ENERGY, ENERGY")
            }
            fall_power(NAME_energy_template_clkslew) {
                index_1 ("0.009, 0.227");
                values ("ENERGY, ENERGY")
            }
        }
    }
    pin(ce_in){
        direction : input;
        internal_power(){
            rise_power(NAME_energy_template_sigslew) {
                index_1 ("0.009, 0.227");
                values ("0.013, 0.013")
            }
        }
    }
    cell_leakage_power : 100.000;
}
}
"""

# 1 GHz clock, so a macro clocked in every cycle draws 4.0 mW plus 0.1 mW leakage
CLOCK_DENSITY = 2e9
DUTIES = {"vpu_lane_group": {"u_bank0": 0.5, "u_twiddle0": 0.25}, "vpu_permute": {"u_xpose0": 0.125}}
CELLS = {"vpu_lane_group": "fakeram_256x64", "vpu_permute": "fakeram_256x128"}


def write_run(folder, partition, duties, clocked=1.0, energy="2.000", skip_pin=None, macro_added=0.0):
    run = folder / f"{partition}-workload"
    (run / "activity").mkdir(parents=True)
    (run / "power").mkdir()
    cell = CELLS[partition]
    lines = [f'set "::so::activity(clk)" {{{CLOCK_DENSITY:g} 0.5}}',
             'set "::so::activity(bist_addr\\[0\\])" {0 0}']
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
            "u_reg_0\tDFFHQNx1_ASAP7_75t_R\t1e-6\t1e-6\t1e-8\t2.01e-6"]
    measured = 0.0
    for name, duty in duties.items():
        instance = f"{name}.g_sram.u_sram.u_macro"
        if skip_pin != "ce_in":
            lines.append(f'set "::so::activity({instance}.ce_in)" {{1e6 {duty}}}')
        if skip_pin != "clk":
            lines.append(f'set "::so::activity({instance}.clk)" {{{clocked * CLOCK_DENSITY:g} 0.5}}')
        total = clocked * 4.0e-3 + 1.0e-4 + 1.0e-5
        measured += total
        rows.append(f"{instance}\t{cell}\t{clocked * 4.0e-3}\t1e-5\t1e-4\t{total}")
    lines += ["foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {",
              "    foreach object $objects { }", "}"]
    (run / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")
    (run / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (run / "power" / "macro0.lib").write_text(LIBERTY.replace("NAME", cell).replace("ENERGY", energy))
    other = "fakeram_256x128" if cell == "fakeram_256x64" else "fakeram_256x64"
    (run / "power" / "macro1.lib").write_text(LIBERTY.replace("NAME", other).replace("ENERGY", energy))
    figures = {"macro_power_mw": {"value": 1e3 * measured + macro_added}}
    (run / "report.json").write_text(json.dumps({"checks": {"power": {"status": "pass", "figures": figures}}}))
    return run


def write_folder(folder, **changes):
    for partition, duties in DUTIES.items():
        write_run(folder, partition, duties, **changes.get(partition, {}))
    return folder


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)

    # Columns are padded, so the assertions compare single-spaced text
    out = result.stdout + result.stderr
    return result.returncode, "\n".join(" ".join(line.split()) for line in out.splitlines())


def test_duty_and_gated_power_per_macro(tmp_path):
    code, out = run(write_folder(tmp_path / "runs"))
    assert code == 0, out
    # 4.0 mW x duty + 0.1 mW; measured adds 10 uW of switching
    assert "vpu_lane_group u_bank0.g_sram.u_sram.u_macro fakeram_256x64 50.0% 100.0% 4.100 4.110 2.100" in out
    assert "vpu_lane_group u_twiddle0.g_sram.u_sram.u_macro fakeram_256x64 25.0% 100.0% 4.100 4.110 1.100" in out
    assert "vpu_permute u_xpose0.g_sram.u_sram.u_macro fakeram_256x128 12.5% 100.0% 4.100 4.110 0.600" in out


def test_unit_sum_counts_four_lane_groups(tmp_path):
    code, out = run(write_folder(tmp_path / "runs"))
    assert code == 0, out
    # 4 x (2.1 + 1.1) + 0.6 gated; 4 x 8.22 + 4.11 measured
    assert "unit 4 x vpu_lane_group + 1 x vpu_permute 36.900 36.990 13.400" in out


def test_energy_and_leakage_come_from_the_liberty(tmp_path):
    code, out = run(write_folder(tmp_path / "runs", vpu_permute={"energy": "1.000"}))
    assert code == 0, out
    assert "fakeram_256x128: 1.000 pJ rising and 1.000 pJ falling at clk, 100.0 uW leakage" in out
    # 2.0 mW x 12.5% + 0.1 mW
    assert "vpu_permute u_xpose0.g_sram.u_sram.u_macro fakeram_256x128 12.5% 100.0% 2.100 4.110 0.350" in out


def test_a_gated_clock_is_not_counted_twice(tmp_path):
    # A macro clocked only in a quarter of the cycles, as behind a clock gate
    code, out = run(write_folder(tmp_path / "runs", vpu_lane_group={"clocked": 0.25}))
    assert code == 0, out
    assert "vpu_lane_group u_twiddle0.g_sram.u_sram.u_macro fakeram_256x64 25.0% 25.0% 1.100 1.110 1.100" in out


def test_macro_mw_additions_are_read_from_the_report(tmp_path):
    code, out = run(write_folder(tmp_path / "runs", vpu_permute={"macro_added": 0.5}))
    assert code == 0, out
    assert "power.macro_mw adds 0.500 mW to the partition's SRAM figure" in out
    assert "measured 37.490 mW, gated on ce_in 13.900 mW" in out


def test_missing_enable_pin_fails(tmp_path):
    code, out = run(write_folder(tmp_path / "runs", vpu_lane_group={"skip_pin": "ce_in"}))
    assert code == 1, out
    assert "no activity on u_bank0.g_sram.u_sram.u_macro.ce_in" in out


def test_missing_clock_pin_fails(tmp_path):
    code, out = run(write_folder(tmp_path / "runs", vpu_permute={"skip_pin": "clk"}))
    assert code == 1, out
    assert "no activity on u_xpose0.g_sram.u_sram.u_macro.clk" in out


def test_missing_liberty_fails(tmp_path):
    folder = write_folder(tmp_path / "runs")
    for library in (folder / "vpu_permute-workload" / "power").glob("macro*.lib"):
        library.unlink()
    code, out = run(folder)
    assert code == 1, out
    assert "no macro*.lib" in out


def test_missing_activity_file_fails(tmp_path):
    folder = write_folder(tmp_path / "runs")
    (folder / "vpu_lane_group-workload" / "activity" / "activity.tcl").unlink()
    code, out = run(folder)
    assert code == 1, out
    assert "activity.tcl is missing" in out


def test_missing_partition_run_fails(tmp_path):
    folder = tmp_path / "runs"
    write_run(folder, "vpu_lane_group", DUTIES["vpu_lane_group"])
    code, out = run(folder)
    assert code == 1, out
    assert "vpu_permute-workload/activity/activity.tcl is missing" in out


def test_unparsed_activity_line_fails(tmp_path):
    folder = write_folder(tmp_path / "runs")
    path = folder / "vpu_lane_group-workload" / "activity" / "activity.tcl"
    path.write_text('set "::so::activity(u_bank0.g_sram.u_sram.u_macro.ce_in)" {1e6}\n' + path.read_text())
    code, out = run(folder)
    assert code == 1, out
    assert "activity.tcl:1: unparsed line" in out


def test_liberty_without_clock_energy_fails(tmp_path):
    folder = write_folder(tmp_path / "runs")
    path = folder / "vpu_lane_group-workload" / "power" / "macro0.lib"
    path.write_text(path.read_text().replace("pin(clk)", "pin(clk_unused)"))
    code, out = run(folder)
    assert code == 1, out
    assert "macro0.lib: no pin clk" in out
