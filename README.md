# FLAGSTONE-VPU

FLAGSTONE-VPU is the polynomial-ring vector unit of a homomorphic-encryption
accelerator, in ASAP7 at 1.125 GHz. It does forward and inverse 4,096-point
NTTs, pointwise multiply, multiply-accumulate, add and subtract, and Galois
automorphisms in both domains on limbs of 32-bit residues, with eight Montgomery
lanes. The top level `vpu_top` contains four copies of the hardened lane group
`vpu_lane_group`, one hardened permute partition `vpu_permute`, 28 SRAM macros
behind BIST collars, each with a clock gate of its own, March C- memory BIST,
clock gates on the lanes, the permute network and the BIST controller, and 49
scan chains. The chip carries 64 copies of the unit.

![Routed unit: four lane groups beside the permute partition, the strip under the north edge](doc/pictures/vpu_top.png)

The picture is the routed unit drawn from its final GDS with both partitions'
cells, macros and signal routing (`make pictures`, layouts of ed15061, runs
`layout_top_r13` with `layout_lane_group_r13` and `layout_permute_r13`).

**Release 1.3 is commit 26f4f5a.** Every SRAM macro now has a clock gate of
its own, in its collar, open only in the cycles in which the macro is read or
written, functional or BIST, so the unit draws 118.7 mW over the workload
instead of 165.0, 28.7 mW idle instead of 113.9, and its SRAMs 26.8 mW over a
March C- run (run record Power recovery). The same RTL takes every clock
gate's test enable from `scan_en` alone, the change that release 1.2 made by
ECO. Every level was synthesized and laid out again from that RTL. `make
signoff` on a clean clone, with an empty HOME and build/, gives SIGNOFF PASS
at every level, partitions first, runs every own check, collects the hand-off
views and reads them back as an integrator would (run make-signoff-26f4f5a,
176 minutes, exit 0). With the [integration notes](doc/integration.rst) those
views are what chip integration takes. What is still open is listed below the table.

Earlier releases stay rebuildable from their commits: `git checkout 433c28f`
(release 1.2, the test-enable ECO on release 1.1's layouts), `8f3901f`
(release 1.1) or `91238e5` (release 1.0), then `make signoff` on a clean
clone. Release 1.2's ECO scripts, patches and configurations live only in its
commit. Each commit carries the locked limits of its time, so its `lock`
check passes only against those; the limits locked for release 1.3 leave out
the partitions' `power.macro_mw` lines that releases 1.1 and 1.2 had.

## Targets and results

Each result names the run that gave it. The release run make-signoff-26f4f5a is `make
signoff` on a clean clone of 26f4f5a, and its layouts are byte for byte
those of the whole runs `layout_*_r13` that the record file holds. SRAM
figures rest on the kit's typical-only SRAM timing and power views, so they
are estimates. Power figures count each macro as the kit's model does, by the
clock edges that reach it, plus 0.5 mW for each 256x128 macro as releases 1.1
and 1.2 did. The IR analysis adds the specification's 2.0 mW for every 256x64
macro and 3.5 mW for every 256x128 macro on top of the model, whatever the
macro's duty.

| Target | Limit | Result | Run |
|---|---|---|---|
| Unit power over the workload, typical corner | <= 130 mW | 118.7 mW (release 1.2: 165.0), of it the SRAMs 44.4 mW and the logic 74.3 mW | `make checks-power` (`scripts/power_table.py`), run make-signoff-26f4f5a |
| Unit power idle | <= 30 mW | 28.7 mW (release 1.2: 113.9), of it the SRAMs 5.6 mW | same |
| SRAM power over a whole March C- run | <= 27.3 mW | 26.8 mW (release 1.2: 90.4) | same |
| Setup, SS 0.63 V 100 C, 5% OCV, every mode, lane group | slack >= 0 | +22.8 ps | whole sign-off `vpu_lane_group`, PASS, run make-signoff-26f4f5a |
| Hold, SS, TT and FF, lane group | slack >= 0 | +12.0 ps | same |
| Setup, permute partition | slack >= 0 | +25.3 ps | whole sign-off `vpu_permute`, PASS, run make-signoff-26f4f5a |
| Hold, permute partition | slack >= 0 | +6.4 ps | same |
| Setup, top (partitions by their views) | slack >= 0 | +16.0 ps | whole sign-off `vpu_top`, PASS, `levels` accepting both partitions' runs, run make-signoff-26f4f5a |
| Hold, top | slack >= 0 | +20.1 ps | same |
| Flat timing across both levels, four lane-group placements, both sides of every partition pin extracted | slack >= 0 | setup SS +9.8 ps, hold SS +26.6 ps, hold FF +9.4 ps, in func and mbist; 0 of 2,068 crossing nets lack a side | `make checks`, run make-signoff-26f4f5a |
| Functional SRAM paths with collars, the macros' gate enables included | >= 45 ps setup | lane group 652.1 / 408.3 ps, permute 550.3 / 182.3 ps (read / pin side); gate enables at least 408.3 and 298.2 ps; estimates | same |
| Clock at the macros, SS | recorded | lane group 131.2 to 139.9 ps, 81 to 86 ps ahead of the pin registers; permute 183.2 to 194.6 ps, 81 to 97 ps ahead | same (`checks-macro-clocks`) |
| SLVT share | <= 32% of cells | 13.0% of 149,160 cells over the unit (lane group 14.9%, permute 9.8%, top 8.2%) | same |
| Static IR drop per level | 0.5% per partition, 2.5% top | lane group 0.22%, permute 0.26%, top 1.74% fed from the 54 bumps (VDD; VSS 0.94%), estimates | whole sign-off runs above |
| Static IR drop over both levels | 3% per rail | 1.95% on VDD at `u_group2`, 1.19% on VSS at `u_permute` | `make checks` (`checks-ir-sum`), run make-signoff-26f4f5a |
| Outline (die area) | lane group 14,100, permute 22,700, top 93,700 um2 | 14,086, 22,651 and 93,643 um2 | whole sign-off runs above (`goals`) |
| Forward NTT | <= 3,400 cycles | 3,281 | `tests/bench/run.sh`, `+test=workload`; sign-off goals |
| Inverse NTT | <= 3,400 cycles | 3,281 | same |
| Multiply-accumulate | 8 coefficients per cycle | 8.000 | same |
| March C- on 28 macros, at most 8 active | <= 12,000 cycles | 10,252 in `BIST_CYCLES` (10,260 from the start write to done) | `tests/bench/run.sh`, `+test=bist_fault`; `tests/unit/run_mbist.sh` |
| Per-macro pass/fail over AHB-Lite | 28 flags | one stuck bit sets exactly its flag; a stuck bit in every macro sets all 28 | `+test=bist_fault` runs |
| A macro gate's enable stuck at 0 / at 1 | seen / listed | stuck at 0: March C- flags exactly that macro, for each of the 28 (BIST unit testbench), and every gate closed fails the top testbench (sign-off fault `sram_gate_closed`); stuck at 1: function unchanged, 7,990 extra edges, power only | `tests/unit/run_mbist.sh`; whole sign-off `vpu_lane_group` (`faults`) |
| Scan chains, port to port | <= 700 flops | 49 chains, 20,475 flops, longest 504 (permute); every chain flushed with no wrong bit | `make checks`, run make-signoff-26f4f5a |
| Scan capture observes each logic clock gate's enable | every gate, stuck at 0 and at 1 | 38 of 38 faults on the 19 logic gates change the unload; 0 of 38 with every test enable held high, as expected; the 28 SRAM gates are outside it | `make checks` (`checks-capture`, `checks-capture-release`), run make-signoff-26f4f5a |
| `scan_en` at the shift clock, SS and FF | recorded | every path meets at the 0 ns minimum; at the unit's pin `scan_en` must change no earlier than 315.6 ps after a `clk` edge and settle 240.0 ps before the next (48.4 and 246.1 ps against `hclk`); the gates' hold at FF at least 69.6 ps | `make checks` (`checks-scan-en-timing`), run make-signoff-26f4f5a |
| Bank read to destination bank write | <= 22 cycles | 17 | `tests/unit/run_permute.sh` |
| Coverage | 90% lines and branches | 100% and 100% at every level | whole sign-off runs above |
| Mutants | 26 of 30, 14 of 20 in control | lane group 30 and 19, permute 28 and 18, top 30 and 17 | whole sign-off runs above |
| Standard cells | about 126,000 planned | 120,760 at synthesis over the unit (4 x 21,651 + 28,756 + 5,400), 149,160 routed | whole sign-off runs above |
| Bump currents | recorded | worst VDD bump 10.7 mA at (340, 60) um, worst VSS bump 17.3 mA at (300, 60) um, of 255.7 mA a rail (with the IR analysis's SRAM additions) | `make checks` (`checks-bumps`), run make-signoff-26f4f5a |
| Hand-off views read as an integrator would | every item | 25 of 25 items: LEF, Liberty at three corners, netlist with SPEF and each mode's SDC at every level, and the top's view against its netlist within +8 / -27 ps (at most 11.9 ps pessimistic, `limb_in_data[252]` hold at slow) | `make checks-handoff`, run make-signoff-26f4f5a |

## Closed and open

Closed in release 1.3: a clock gate at every SRAM macro, with the power
targets met, the test enable from `scan_en` alone in the RTL (the unloaded OR
cells of the release 1.2 ECO are gone), the gate enables timed as SRAM enable
paths, and the hand-off check's negative netlist hold figures explained level
by level (integration notes, Hand-off check). A fresh review read the plan
with the first draft of the collar before any layout (design review S-01 to
S-05), and the collar and the BIST unit testbench changed for it. Closed in release 1.2: scan capture
observes every clock gate's enable (design review G-05). Closed in release
1.1: the unit's power with each SRAM macro counted once, the top's IR
analysis fed from its 54 bumps, the IR drop summed over both levels and each
bump's current. Closed in release 1.0: flat timing with both levels'
parasitics, the logic clock gates, the hold repair, layout pictures and the
hand-off views with their check.

Open items:

- Mutants. The lane group's draw leaves 110 alive, the chip-enable
  register's reset lost: the first reset edge clears it anyway, and the
  spurious access it can make at power-up lands in a macro before any
  operation loads it. The permute partition's draw leaves 5 (a transpose
  gate's enable stuck at 1) and 91 (a transpose chip-enable register stuck at
  1), which change only power, since an extra read is used by nothing, and 1
  and 93, which change nothing under the specified sequencer bus
  (`tests/formal/survivors/run_permute.sh`). The top's draw leaves 96 and 107
  (a lane group's gate reset term and count, which only the lane group's
  port bench sees) and 110 (proved neutral by `tests/formal/survivors/run.sh`).
- A macro gate's enable stuck at 1 changes power alone, so no testbench of
  the ports can see it. The BIST unit testbench counts the extra edges.
- The permute BIST testbench catches mutant 108 only by a drain during BIST
  mode, which the sequencer never issues, and by the macro model's undefined
  read data after a cycle without chip enable.
- The capture check forces the 19 logic gates' enable pins only. It leaves
  out the 28 SRAM gates and the 2,048 collar flops that take SRAM read data,
  and no scan pattern set was generated for the enable logic as a whole.
- The static IR analysis reads the workload's average activity. A twiddle
  bank of low workload duty draws up to 0.8 mW more in an NTT than it is
  counted at, and no IR run on an NTT window was made.
- The idle unit is 1.3 mW under its 30 mW bound and the March C- SRAM figure
  0.5 mW under its 27.3 mW bound, both estimates from typical-only views.
- The top's IR analysis draws each partition's current at one point in its
  middle, and no current-density limit is judged, since the kit states none.
- The hand-off SDC resolves each budget at one corner (setup at slow, hold at
  fast), which makes the netlist item's hold figures at slow negative at
  every level. The integration notes give each one's path and reason. The
  shift SDC's comment on the clock gates still says that `scan_en` or
  `test_mode` holds their test enable, while since release 1.2 only
  `scan_en` does.
- SRAM timing and power figures are estimates (typical-only views).

## Documents

- [Specification](doc/plan.rst): the design, its floorplan and clocking, with
  the main sizes and margins derived.
- [Interface](doc/interface.rst): ports, commands and registers.
- [Schedule](doc/schedule.rst): the cycle-by-cycle schedule of each operation.
- [Integration notes](doc/integration.rst): what chip integration needs to
  place, power, clock, reset and test the unit, the hand-off views and their
  check.
- [Port budgets](flow/constraints/budgets.rst) of both partitions, with the
  machine-readable table `flow/constraints/budgets.csv`.
- [Design review](doc/design_review.rst): faults found in the plan, in the
  signed-off design, in the clock gating plans and in the test-enable ECO,
  their fixes and the tests that cover them.
- [Runs](runs/): the table of runs and a record of each run that decided
  something.

## Build and test

The tools below must be installed first. The Python modules and Tk come from
the distribution and PyPI:

```
apt-get install python3-tk
python3 -m pip install pytest numpy
```

`make signoff` looks for every command and module that it uses before its
first step (`tools/preflight.sh`) and stops with the name of what is missing.

```
make test        # model, unit benches, the project's checks and the top-level testbench
```

`make synth`, `make place-LEVEL`, `make layout-LEVEL` (to GDS), `make early`,
`make equivalence` and `make checks` run the steps one at a time, and
`make signoff` rebuilds every level from the synthesized netlist to GDS, runs
the sign-off command on each level, partitions first, then the project's own
checks (`make checks`: SLVT share, SRAM paths with the gate enables, the
macros' clock arrival, scan shift, flat timing with both levels' parasitics,
the floorplan check with utilization and chain lengths, shuffle latency, the
four-state reset check, the bump sources against the routed straps with each
bump's current, the IR drop summed over both levels, the capture check and
its bad input, the `scan_en` timing record, and the power runs with the power
table against the release's targets). Last it collects the hand-off views
(`make handoff`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF
and a self-contained SDC per mode of every level, the pin-order file, the
BIST map, the budgets table and a manifest with checksums, in
`build/handoff/`) and reads them back as an integrator would (`make
checks-handoff`). `make pictures` draws the layout pictures from the final
GDS. CI (`.ci/run`) runs `make test`, the sign-off checks of the sources with
coverage and mutants at every level, synthesis, the lane group through
placement, the equivalence check, the early sign-off of every level and the
floorplan check. `make test` also holds the RTL's command timing to the
model's schedule (`tests/bench/run_schedule_trace.sh`). The survivors'
property proofs run with `tests/formal/survivors/run.sh` (the top's 110,
about two minutes) and `tests/formal/survivors/run_permute.sh` (the permute
partition's 1 and 93, about 20 s), both with SymbiYosys, outside `make test`
and CI. `scripts/bump_sources.py write signoff/vpu_top.sources.toml` writes
the top's IR feed points after a change to the bump map.

## Tools

- The installed `signoff` command is the project's sign-off, configured in
  `signoff/` for each level. Only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence tools as listed in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs. Everything specific to those tools is kept in `tools/`.
- OpenROAD and OpenSTA, Yosys, SymbiYosys with Yices, Verilator, KLayout
  with its Python module, Python 3 with pytest, NumPy and tkinter, GNU make.
- The ASAP7 kit and its SRAM views from the installed flow platform
  (`$FLOW_HOME/platforms/asap7`).
