"""Power table and its release 3.0 bounds on small run folders written here."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_table.py"

# Each level's total and SRAM power in mW, per window. The unit is the top's own cells plus four
# lane groups and one permute partition: 132.0 mW over the workload, 14.6 mW idle and 29.5 mW of
# SRAM over the March C- run, each just under its release 3.0 bound.
POWER = {
    "workload": {"vpu_lane_group": (27.0, 10.0), "vpu_permute": (20.0, 8.0), "vpu_top": (100.0, 96.0)},
    "idle": {"vpu_lane_group": (2.9, 1.0), "vpu_permute": (2.0, 1.0), "vpu_top": (22.0, 21.0)},
    "mbist": {"vpu_lane_group": (9.0, 5.0), "vpu_permute": (11.5, 9.5), "vpu_top": (50.0, 44.0)},
}

# Release 1.3's grade, under its own bounds of 130, 30 and 27.3 mW: 124.0, 28.0 and 26.0 mW
POWER_1_3 = {
    "workload": {"vpu_lane_group": (25.0, 10.0), "vpu_permute": (20.0, 8.0), "vpu_top": (100.0, 96.0)},
    "idle": {"vpu_lane_group": (5.0, 3.0), "vpu_permute": (4.0, 2.0), "vpu_top": (25.0, 21.0)},
    "mbist": {"vpu_lane_group": (9.0, 5.0), "vpu_permute": (8.0, 6.0), "vpu_top": (50.0, 44.0)},
}
WINDOW_NS = {"workload": (40.0, 10040.0), "idle": (10040.0, 12040.0)}
MBIST_CYCLES = 10261
NTT_CYCLES = 3281
PERIOD_NS = 0.8


def write_run(folder, level, window, total, sram, length=None, test=None, status="pass", bist_mode=0.998343,
              period=PERIOD_NS, ntt=True):
    run = folder / f"{level}-{window}"
    (run / "activity").mkdir(parents=True)
    if window == "mbist":
        length = MBIST_CYCLES * period if length is None else length
        lines = [f"vpu_tb: test={test or 'bist_fault'} seed=1 clk={period:.3f} ns hclk=2.000 ns",
                 f"FIGURE mbist_cycles {MBIST_CYCLES}"]
        pin = "u_permute.bist_mode" if level == "vpu_top" else "bist_mode"
        activity = ['set "::so::activity(clk)" {2.24972e+09 0.499438}']
        if bist_mode is not None:
            activity.append(f'set "::so::activity({pin})" {{219271 {bist_mode}}}')
        (run / "activity" / "activity.tcl").write_text("\n".join(activity) + "\n")
    else:
        start, end = WINDOW_NS[window]
        length = end - start if length is None else length
        lines = [f"vpu_tb: test={test or 'workload'} seed=1 clk={period:.3f} ns hclk=2.000 ns"]
        if ntt:
            lines += [f"FIGURE ntt_forward_cycles {NTT_CYCLES}", f"FIGURE ntt_inverse_cycles {NTT_CYCLES}"]
        lines += ["FIGURE workload_start_ns 40.000", "FIGURE workload_end_ns 10040.000",
                 "FIGURE idle_start_ns 10040.000", "FIGURE idle_end_ns 12040.000",
                 f"FIGURE power_from_ns {start:.3f}", f"FIGURE power_to_ns {end:.3f}"]
    (run / "activity" / "run.log").write_text("\n".join(lines) + "\nBENCH PASS\n")
    logic = total - sram
    figures = {"power_mw": total, "clock_power_mw": 0.3 * logic, "sequential_power_mw": 0.3 * logic,
               "combinational_power_mw": 0.4 * logic, "macro_power_mw": sram, "leakage_power_mw": 0.05 * total,
               "workload_ns": length}
    report = {"name": f"{level}-{window}",
              "checks": {"power": {"status": status, "figures": {k: {"value": v} for k, v in figures.items()}}}}
    (run / "report.json").write_text(json.dumps(report))
    if level == "vpu_top":
        (run / "power").mkdir()
        rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
        rows += [f"u_group{i}\tvpu_lane_group\t0\t0\t0\t0" for i in range(4)]
        rows += ["u_permute\tvpu_permute\t0\t0\t0\t0", "u_seq.r_0\tDFFHQNx1_ASAP7_75t_R\t0\t0\t0\t0"]
        (run / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    return run


def write_folder(folder, power=POWER, changes=None, period=PERIOD_NS):
    for window, levels in power.items():
        for level, (total, sram) in levels.items():
            settings = {"period": period} | (changes or {}).get((level, window), {})
            write_run(folder, level, window, total, sram, **settings)
    return folder


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)

    # Columns are padded, so the assertions compare single-spaced text
    out = result.stdout + result.stderr
    return result.returncode, "\n".join(" ".join(line.split()) for line in out.splitlines())


def changed(window, level, total, sram, base=POWER):
    power = {w: dict(levels) for w, levels in base.items()}
    power[window][level] = (total, sram)
    return power


def test_under_every_bound_passes(tmp_path):
    code, out = run(write_folder(tmp_path / "runs"))
    assert code == 0, out
    assert "Release 3.0 bounds on" in out
    assert "unit power over the workload 132.00 mW, at most 132.5 mW PASS" in out
    assert "unit power over the idle tail 14.60 mW, at most 15.0 mW PASS" in out
    assert "unit SRAM power over the March C- run 29.50 mW, at most 29.9 mW PASS" in out
    assert "power_table: PASS" in out


def test_sram_and_logic_are_apart(tmp_path):
    code, out = run(write_folder(tmp_path / "runs"))
    assert code == 0, out
    # Workload unit: 132 mW, of which 4 x 10 + 8 = 48 mW SRAM; the top's own cells carry no SRAM
    assert "workload whole unit 132.00 48.00 84.00" in out
    assert "workload top (own cells) 4.00 0.00 4.00" in out
    assert "mbist whole unit 53.50 29.50 24.00" in out
    assert "mbist unit: top's own cells + 4 x vpu_lane_group + 1 x vpu_permute" in out


def test_workload_over_its_bound_fails(tmp_path):
    code, out = run(write_folder(tmp_path / "runs", changed("workload", "vpu_lane_group", 27.2, 10.0)))
    assert code == 1, out
    assert "unit power over the workload is 132.80 mW, the bound is 132.5 mW" in out


def test_idle_over_its_bound_fails(tmp_path):
    code, out = run(write_folder(tmp_path / "runs", changed("idle", "vpu_top", 22.5, 21.0)))
    assert code == 1, out
    assert "unit power over the idle tail is 15.10 mW, the bound is 15.0 mW" in out


def test_mbist_sram_over_its_bound_fails(tmp_path):
    code, out = run(write_folder(tmp_path / "runs", changed("mbist", "vpu_permute", 12.0, 10.0)))
    assert code == 1, out
    assert "unit SRAM power over the March C- run is 30.00 mW, the bound is 29.9 mW" in out


def test_no_bounds_for_an_old_release_is_said_plainly(tmp_path):
    folder = write_folder(tmp_path / "runs", changed("mbist", "vpu_permute", 70.0, 68.0, POWER_1_3), period=0.889)
    code, out = run("--no-bounds", "1.2", folder)
    assert code == 0, out
    assert "NOT APPLIED, since these runs restate release 1.2" in out
    assert "unit SRAM power over the March C- run 88.00 mW, at most 27.3 mW over" in out
    assert "power_table: bounds skipped for release 1.2" in out


def test_release_1_3_is_shown_at_its_own_grade_and_bounds(tmp_path):
    folder = write_folder(tmp_path / "runs", POWER_1_3, period=0.889)
    code, out = run("--no-bounds", "1.3", folder)
    assert code == 0, out
    assert "clk at 0.889 ns" in out
    assert "Release 1.3 bounds on" in out and "NOT APPLIED, since these runs restate release 1.3" in out
    assert "unit power over the workload 124.00 mW, at most 130.0 mW under" in out
    assert "unit power over the idle tail 28.00 mW, at most 30.0 mW under" in out
    assert "unit SRAM power over the March C- run 26.00 mW, at most 27.3 mW under" in out


def test_no_bounds_needs_an_earlier_release(tmp_path):
    folder = write_folder(tmp_path / "runs")
    for release in ("3.0", "next", ""):
        code, out = run("--no-bounds", release, folder)
        assert code == 1, out


def test_runs_of_the_old_grade_fail_the_release_bounds(tmp_path):
    # Power at 889 ps reads lower than at 800 ps, so it must not pass for release 3.0
    folder = write_folder(tmp_path / "runs", POWER_1_3, period=0.889)
    code, out = run(folder)
    assert code == 1, out
    assert "the bench ran clk at 0.889 ns, and this table is for 0.800 ns" in out


def test_runs_of_the_new_grade_fail_a_restatement_of_1_3(tmp_path):
    code, out = run("--no-bounds", "1.3", write_folder(tmp_path / "runs"))
    assert code == 1, out
    assert "the bench ran clk at 0.800 ns, and this table is for 0.889 ns" in out


def test_energy_per_operation_follows_the_period(tmp_path):
    code, out = run(write_folder(tmp_path / "runs"))
    assert code == 0, out
    # 132 mW x 3281 cycles x 0.8 ns = 346.5 nJ; 132 mW x 0.8 ns / 8 = 13.2 pJ
    assert "Energy per operation at 1.250 GHz, an average-power estimate from the unit's 132.00 mW" in out
    assert "forward NTT, 3281 cycles x 0.800 ns: 346.5 nJ" in out
    assert "MAC, one coefficient at 8 per cycle: 13.20 pJ" in out
    code, out = run("--no-bounds", "1.3", write_folder(tmp_path / "old", POWER_1_3, period=0.889))
    assert code == 0, out
    # 124 mW x 3281 cycles x 0.889 ns = 361.7 nJ; 124 mW x 0.889 ns / 8 = 13.78 pJ
    assert "forward NTT, 3281 cycles x 0.889 ns: 361.7 nJ" in out
    assert "MAC, one coefficient at 8 per cycle: 13.78 pJ" in out


def test_missing_ntt_cycle_count_fails(tmp_path):
    folder = write_folder(tmp_path / "runs", changes={("vpu_top", "workload"): {"ntt": False}})
    code, out = run(folder)
    assert code == 1, out
    assert "no FIGURE ntt_forward_cycles" in out


def test_missing_report_fails(tmp_path):
    folder = write_folder(tmp_path / "runs")
    (folder / "vpu_permute-mbist" / "report.json").unlink()
    code, out = run(folder)
    assert code == 1, out
    assert "vpu_permute-mbist/report.json is missing" in out


def test_missing_run_log_fails(tmp_path):
    folder = write_folder(tmp_path / "runs")
    (folder / "vpu_top-idle" / "activity" / "run.log").unlink()
    code, out = run(folder)
    assert code == 1, out
    assert "run.log is missing" in out


def test_missing_instance_table_fails(tmp_path):
    folder = write_folder(tmp_path / "runs")
    (folder / "vpu_top-mbist" / "power" / "instances.tsv").unlink()
    code, out = run(folder)
    assert code == 1, out
    assert "instances.tsv is missing" in out


def test_failed_power_check_fails(tmp_path):
    folder = write_folder(tmp_path / "runs", changes={("vpu_lane_group", "idle"): {"status": "fail"}})
    code, out = run(folder)
    assert code == 1, out
    assert "the power check did not pass (status fail)" in out


def test_mbist_window_of_the_wrong_length_fails(tmp_path):
    # A window 2% short of the March C- run
    folder = write_folder(tmp_path / "runs", changes={("vpu_permute", "mbist"): {"length": 0.98 * MBIST_CYCLES * PERIOD_NS}})
    code, out = run(folder)
    assert code == 1, out
    assert "the March C- run is 10261 cycles or 8208.8 ns" in out


def test_mbist_window_at_the_old_period_fails(tmp_path):
    # The 889 ps window of 10260 cycles, left in a configuration at 800 ps, is 11% too long
    folder = write_folder(tmp_path / "runs", changes={("vpu_lane_group", "mbist"): {"length": 9164.257 - 43.117}})
    code, out = run(folder)
    assert code == 1, out
    assert "workload_ns is 9121.1, the March C- run is 10261 cycles or 8208.8 ns" in out


def test_mbist_window_from_another_test_fails(tmp_path):
    folder = write_folder(tmp_path / "runs", changes={("vpu_top", "mbist"): {"test": "workload"}})
    code, out = run(folder)
    assert code == 1, out
    assert "the mbist window needs test=bist_fault, the run is test=workload" in out


def test_mbist_window_off_the_bist_run_fails(tmp_path):
    # The right length, but 5% of it outside BIST mode
    folder = write_folder(tmp_path / "runs", changes={("vpu_lane_group", "mbist"): {"bist_mode": 0.95}})
    code, out = run(folder)
    assert code == 1, out
    assert "bist_mode is high over 95.0% of the window, so it is not the March C- run" in out


def test_mbist_run_without_bist_mode_activity_fails(tmp_path):
    folder = write_folder(tmp_path / "runs", changes={("vpu_top", "mbist"): {"bist_mode": None}})
    code, out = run(folder)
    assert code == 1, out
    assert "no activity on u_permute.bist_mode" in out


def test_idle_run_on_the_workload_window_fails(tmp_path):
    folder = tmp_path / "runs"
    write_folder(folder)
    log = folder / "vpu_lane_group-idle" / "activity" / "run.log"
    log.write_text(log.read_text().replace("power_from_ns 10040.000", "power_from_ns 40.000")
                   .replace("power_to_ns 12040.000", "power_to_ns 10040.000"))
    code, out = run(folder)
    assert code == 1, out
    assert "the power window is not the idle window" in out


def test_two_folders_are_compared(tmp_path):
    # Release 1.3's runs at 889 ps against these at 800 ps, each at its own period
    before = write_folder(tmp_path / "before", changed("mbist", "vpu_lane_group", 20.0, 16.0, POWER_1_3), period=0.889)
    after = write_folder(tmp_path / "after")
    code, out = run(before, after)
    assert code == 0, out
    assert f"clk at 0.889 ns, from {before}" in out
    assert f"clk at 0.800 ns, from {after}" in out
    assert "workload total 124.00 132.00 +6.5%" in out
    assert "mbist SRAM 70.00 29.50 -57.9%" in out
    assert f"Release 3.0 bounds on {after}" in out


def test_release_2_0_is_restated_at_its_own_bounds(tmp_path):
    # Release 2.0's idle unit drew about 31.7 mW, over the release 3.0 bound and under its own
    folder = write_folder(tmp_path / "runs", changed("idle", "vpu_top", 39.0, 21.0))
    code, out = run("--no-bounds", "2.0", folder)
    assert code == 0, out
    assert "Release 2.0 bounds on" in out and "NOT APPLIED, since these runs restate release 2.0" in out
    assert "unit power over the idle tail 31.60 mW, at most 33.3 mW under" in out
    code, out = run(folder)
    assert code == 1, out
    assert "unit power over the idle tail is 31.60 mW, the bound is 15.0 mW" in out
