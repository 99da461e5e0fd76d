# FLAGSTONE-VPU

FLAGSTONE-VPU is the polynomial-ring vector unit of a homomorphic-encryption
accelerator, in ASAP7 at 1.25 GHz (release 2.0) and at 1.125 GHz (release
1.3). It does forward and inverse 4,096-point NTTs, pointwise multiply,
multiply-accumulate, add and subtract, and Galois automorphisms in both
domains on limbs of 32-bit residues, with eight Montgomery lanes. The top
level `vpu_top` contains four copies of the hardened lane group
`vpu_lane_group`, one hardened permute partition `vpu_permute`, 28 SRAM macros
behind BIST collars, each with a clock gate of its own, March C- memory BIST,
clock gates on the lanes, the permute network and the BIST controller, and 49
scan chains. The chip carries 64 copies of the unit.

![Routed unit: four lane groups beside the permute partition, the strip under the north edge](doc/pictures/vpu_top.png)

The picture is the routed unit of release 2.0 drawn from its final GDS with
both partitions' cells, macros and signal routing (`make pictures`, layouts of
1bdb1fd, runs `layout_top_r20` with `layout_lane_group_r20` and
`layout_permute_r20`).

**Release 2.0 is commit b13940f, the 1.25 GHz speed grade.** The core
clock runs at 800 ps in functional operation and March C-, and every other
target keeps its absolute value (specification, Speed grade). The RTL is that
of release 1.3: a trial of it at 800 ps showed no logic stage that sizing and
the choice of threshold voltage could not close, so no register stage was
added and no cycle count changed. The partitions' port budgets were derived
again for 800 ps, the SRAM clock gates join the clock tree one level above
the nearest register instead of two, and every level was synthesized, laid
out and signed off again (run record Speed grade). `make signoff` on a clean
clone, with an empty HOME and build/, gives SIGNOFF PASS at every level,
partitions first, runs every own check, collects the hand-off views and reads
them back as an integrator would (run make-signoff-b13940f, 148 minutes, exit
0). With the [integration notes](doc/integration.rst)
those views are what chip integration takes. What is still open is listed
below the table.

Release 1.3, the 1.125 GHz grade, stays rebuildable: `git checkout 26f4f5a`,
then `make signoff` on a clean clone. Its `lock` check passes only
against the limits locked for release 1.3, which hold `clk` at 0.889 ns.
Earlier releases build the same way from `433c28f` (release 1.2, the
test-enable ECO on release 1.1's layouts), `8f3901f` (release 1.1) and
`91238e5` (release 1.0), each against the limits locked in its time.

## Targets and results

Each result names the run that gave it. The whole runs `layout_*_r20` are
the sign-off runs of the release layouts in the working tree (partitions of
153dfd5, top of 1bdb1fd), whose figures `runs/signoff.csv` holds. The
release run make-signoff-b13940f is `make signoff` on a clean clone of
b13940f, and its layouts are byte for byte those of the whole runs. SRAM
figures rest on the kit's typical-only SRAM timing and power views, so they
are estimates. Power figures count each macro as the kit's model does, by the
clock edges that reach it, plus 0.5 mW for each 256x128 macro as release 1.3
did. The IR analysis adds the specification's SRAM figures at 1.25 GHz
(2.22 mW for every 256x64 macro, 3.89 mW for every 256x128) on top of the
model, whatever the macro's duty.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 800 ps in `func` and `mbist` | every level signed off at 800 ps (release 1.3: 889 ps) | whole runs `layout_*_r20` and make-signoff-b13940f |
| Unit power over the workload, typical corner | <= 144.4 mW | 132.5 mW (release 1.3 at 1.125 GHz: 118.7), of it the SRAMs 48.7 mW and the logic 83.9 mW; 347.9 nJ a forward NTT (346.2) and 13.25 pJ a MAC coefficient (13.19) | `make checks-power` (`scripts/power_table.py`) on the release layouts |
| Unit power idle | <= 33.3 mW | 31.7 mW (28.7), of it the SRAMs 5.6 mW and leakage 4.0 mW | same |
| SRAM power over a whole March C- run | <= 29.9 mW | 29.2 mW (26.8) | same |
| Setup, SS 0.63 V 100 C, 5% OCV, every mode, lane group | slack >= 0 | +26.0 ps (release 1.3 at 889 ps: +22.8) | whole run `layout_lane_group_r20`, SIGNOFF PASS |
| Hold, SS, TT and FF, lane group | slack >= 0 | +11.6 ps | same |
| Setup, permute partition | slack >= 0 | +23.7 ps | whole run `layout_permute_r20`, SIGNOFF PASS |
| Hold, permute partition | slack >= 0 | +10.1 ps | same |
| Setup, top (partitions by their views) | slack >= 0 | +3.2 ps | whole run `layout_top_r20`, SIGNOFF PASS, `levels` accepting both partitions' runs |
| Hold, top | slack >= 0 | +21.1 ps | same |
| Flat timing across both levels, four lane-group placements, both sides of every partition pin extracted | slack >= 0 | setup SS +19.6 ps, hold SS +28.7 ps, hold FF +5.5 ps, in func and mbist; 0 of 2,080 crossing nets lack a side | `make checks` (`checks-flat`) on the release layouts |
| Functional SRAM paths with collars, the macros' gate enables included | >= 45 ps setup | lane group 524.8 / 340.5 ps, permute 489.1 / 120.3 ps (read / pin side); estimates | same (`checks-sram-*`) |
| Clock at the macros, SS and FF | recorded | lane group 158.8 to 180.9 ps at SS, 43.6 to 47.4 ps ahead of the pin registers (26.2 to 30.7 ps at FF); permute 208.2 to 215.1 ps, 35.6 to 49.3 ps ahead (21.9 to 31.9 ps at FF); release 1.3: 81 to 97 ps ahead at SS | same (`checks-macro-clocks-*`) |
| SLVT share | <= 32% of cells | 19.1% of 157,092 cells over the unit (lane group 22.9%, permute 8.2%, top 22.8%; release 1.3: 13.0%) | same (`checks-slvt-*`) |
| Static IR drop per level | 0.5% per partition, 2.5% top | lane group 0.34%, permute 0.21%, top 1.94% fed from the 54 bumps (VDD), estimates | whole runs `layout_*_r20` |
| Static IR drop over both levels | 3% per rail | 2.25% on VDD at `u_group2`, 1.39% on VSS at `u_group3` | `make checks` (`checks-ir-sum`) |
| Outline (die area) | lane group 14,100, permute 22,700, top 93,700 um2 | 14,086, 22,651 and 93,643 um2 | whole runs `layout_*_r20` (`goals`) |
| Forward NTT | <= 3,400 cycles | 3,281 | `tests/bench/run.sh` at 800 ps, `+test=workload`; sign-off goals |
| Inverse NTT | <= 3,400 cycles | 3,281 | same |
| Multiply-accumulate | 8 coefficients per cycle | 8.000 | same |
| March C- on 28 macros, at most 8 active | <= 12,000 cycles | 10,252 in `BIST_CYCLES` (10,261 from the start write to done, one cycle more than at 889 ps, since the start write's crossing from `hclk` spans one more `clk` edge) | `tests/bench/run.sh`, `+test=bist_fault`; `tests/unit/run_mbist.sh` |
| Per-macro pass/fail over AHB-Lite | 28 flags | one stuck bit sets exactly its flag; a stuck bit in every macro sets all 28 | `+test=bist_fault` runs |
| A macro gate's enable stuck at 0 / at 1 | seen / listed | stuck at 0: March C- flags exactly that macro, for each of the 28 (BIST unit testbench), and every gate closed fails the top testbench (sign-off fault `sram_gate_closed`); stuck at 1: function unchanged, power only | `tests/unit/run_mbist.sh`; whole run `layout_lane_group_r20` (`faults`) |
| Scan chains, port to port | <= 700 flops | 49 chains, 20,475 flops, longest 504 (permute); every chain flushed with no wrong bit | `make checks` (`checks-scan-*`) |
| Scan capture observes each logic clock gate's enable | every gate, stuck at 0 and at 1 | 38 of 38 faults on the 19 logic gates change the unload; 0 of 38 with every test enable held high, as expected; the 28 SRAM gates are outside it | `make checks` (`checks-capture`, `checks-capture-release`) |
| `scan_en` at the shift clock, SS and FF | recorded | every path meets at the 0 ns minimum; at the unit's pin `scan_en` must change no earlier than 318.4 ps after a `clk` edge and settle 2,103.8 ps before the next (1.6 and 696.7 ps against `hclk`; release 1.3 needed 240.0 ps, when the layout flow still timed `scan_en` at the core clock); the gates' hold at FF at least 212.6 ps | `make checks` (`checks-scan-en-timing`) |
| Bank read to destination bank write | <= 22 cycles | 17 | `tests/unit/run_permute.sh` |
| Coverage | 90% lines and branches | 100% and 100% at every level | whole runs `layout_*_r20` |
| Mutants | 26 of 30, 14 of 20 in control | lane group 30 and 19, permute 28 and 18, top 30 and 17 | same |
| Standard cells | about 126,000 planned | 130,560 at synthesis over the unit (4 x 23,990 + 29,214 + 5,386), 157,092 routed (release 1.3: 120,760 and 149,160) | whole runs `layout_*_r20` |
| Bump currents | recorded | worst VDD bump 11.9 mA at (340, 60) um, worst VSS bump 19.4 mA at (300, 60) um, of 284.3 mA a rail (with the IR analysis's SRAM additions) | `make checks` (`checks-bumps`) |
| Hand-off views read as an integrator would | every item | 25 of 25 items: LEF, Liberty at three corners, netlist with SPEF and each mode's SDC at every level, and the top's view against its netlist within +8 / -27 ps (at most 6.7 ps pessimistic, `hready` hold at slow) | `make checks-handoff` on the release layouts |

## Closed and open

Closed in release 2.0: the 1.25 GHz speed grade at every level, with the
trial's path classes, the fix of each class and its cost (specification,
Speed grade; run record Speed grade), the port budgets at 800 ps, the macros'
clock arrival chosen from both sides' slacks and recorded at SS and FF
(design review R-3), the power bounds scaled by the clock, the layout flow's
own `scan_en` constraint replaced by the shift period, and the shift SDC's
comment on the clock gates (R-2). A fresh review read the plan (design review
T-01 to T-05), and the budgets, the top's hold repair and the documents
changed for it. Closed in release 1.3: a clock gate at every SRAM macro,
with the power targets met, and the test enable from `scan_en` alone in the
RTL. Closed in release 1.2: scan capture observes every clock gate's enable
(design review G-05). Closed in release 1.1: the unit's power with each SRAM
macro counted once, the top's IR analysis fed from its 54 bumps, the IR drop
summed over both levels and each bump's current. Closed in release 1.0: flat
timing with both levels' parasitics, the logic clock gates, the hold repair,
layout pictures and the hand-off views with their check.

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
  These are the survivors of release 1.3, since the RTL is unchanged.
- A macro gate's enable stuck at 1 changes power alone, so no testbench of
  the ports can see it. The BIST unit testbench counts the extra edges.
- The permute BIST testbench catches mutant 108 only by a drain during BIST
  mode, which the sequencer never issues, and by the macro model's undefined
  read data after a cycle without chip enable.
- The capture check forces the 19 logic gates' enable pins only. It leaves
  out the 28 SRAM gates and the 2,048 collar flops that take SRAM read data,
  and no scan pattern set was generated for the enable logic as a whole.
- The static IR analysis reads the workload's average activity. A twiddle
  bank of low workload duty draws up to 0.9 mW more in an NTT than it is
  counted at, and no IR run on an NTT window was made.
- The margins are thin. The top alone keeps +3.2 ps of setup on its stream
  inputs against the partitions' views (+19.6 ps in flat timing), and flat
  hold at FF +5.5 ps. The idle unit is 1.7 mW under its 33.3 mW bound and the
  March C- SRAM figure 0.7 mW under its 29.9 mW bound, estimates from
  typical-only SRAM views and from activity without cell delays, so glitch
  power is left out.
- The top has 3,442 hold cells against 1,542 in release 1.3, for the layout
  flow's 25 ps of extra hold on its stream and clk scan inputs. Flat timing
  counts their budgets from the unit's mean clock arrival, so sign-off of the
  top alone does not see the reason and only the flat check holds it.
- `scan_en` must now settle 2.1 ns before a `clk` edge at the unit's pin
  (240 ps in release 1.3), because the layout flow times it at the shift
  period. That is well inside the 10 ns shift period, and the integration
  notes give the window.
- The router hook's comment on its repair setting still gives the reason of
  release 1.2 (the scan ports timed at the core period), and the setting
  stays.
- The permute partition's worst SRAM pin path, an address of `u_xpose1`,
  carries hold padding for the macro's 50 ps input hold and keeps 120.3 ps
  against the 45 ps target (estimate).
- The top's IR analysis draws each partition's current at one point in its
  middle, and no current-density limit is judged, since the kit states none.
- The hand-off SDC resolves each budget at one corner (setup at slow, hold at
  fast), which makes the netlist item's hold figures at slow negative. The
  integration notes give the reason.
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
