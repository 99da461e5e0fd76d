# FLAGSTONE-VPU

FLAGSTONE-VPU is the polynomial-ring vector unit of a homomorphic-encryption
accelerator, in ASAP7 at 1.125 GHz. It does forward and inverse 4,096-point
NTTs, pointwise multiply, multiply-accumulate, add and subtract, and Galois
automorphisms in both domains on limbs of 32-bit residues, with eight Montgomery
lanes. The top level `vpu_top` contains four copies of the hardened lane group
`vpu_lane_group`, one hardened permute partition `vpu_permute`, 28 SRAM macros
behind BIST collars, March C- memory BIST, clock gates on the lanes, the
permute network and the BIST controller, and 49 scan chains. The chip carries
64 copies of the unit.

![Routed unit: four lane groups beside the permute partition, the strip under the north edge](doc/pictures/vpu_top.png)

The picture is the routed unit drawn from its final GDS with both partitions'
cells, macros and signal routing (`make pictures`, layouts of 91238e5,
run `layout_top_r6`, which releases 1.1 and 1.2 keep unchanged but for the
ECO's few jumpers). The ECO's change in the lane group, at the old OR cell on
M1 to M3, is in [before](doc/pictures/eco_lane_group_before.png) and
[after](doc/pictures/eco_lane_group_after.png), with what differs framed.

**Release 1.2 is commit 433c28f.** It is release 1.1 with one
metal-only ECO: every clock gate's test enable is `scan_en` alone, so scan
capture sees each gate's enable (design review G-05). `make signoff` on a
clean clone of it, with an empty HOME and build/, rebuilds release 1.1's
layouts, applies the ECO to them (`flow/eco_layout.mk`, with the RTL and
test changes as patches in `eco/`), and gives SIGNOFF PASS at every level of
release 1.1 and of the ECO, each ECO level held to its release database by a
`[frozen]` table with no cell added, removed, resized or moved. Every own
check passes on both, and the capture check passes on the ECO and fails on
release 1.1, as it must (run make-signoff-433c28f, run record Release 1.2: the
test-enable ECO). The ECO changes the V1 and M2 masks of the lane group and
the V1, M2, V2 and M3 masks of the permute partition and the top. The
hand-off views (`make handoff`) are the ECO's, and with the [integration
notes](doc/integration.rst) they are what chip integration takes. What is
still open is listed below the table.

Release 1.1 is commit 8f3901f (run make-signoff-8f3901f, run record Release
1.1).

## Targets and results

Each result names the run that gave it. SRAM figures rest on the kit's
typical-only SRAM timing and power views, so they are estimates. In power and
IR figures each 256x64 macro counts at the model's 3.16 mW and each 256x128
macro at 3.66 mW (the model's 3.16 mW and 0.5 mW more, to reach the
specification's 3.5 mW).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, every mode, lane group | slack >= 0 | +32.4 ps | whole sign-off `vpu_lane_group_eco`, PASS (release 1.1: `layout_lane_group_r7`, the same) |
| Hold, SS, TT and FF, lane group | slack >= 0 | +12.3 ps | same |
| Setup, permute partition | slack >= 0 | +25.1 ps | whole sign-off `vpu_permute_eco`, PASS (release 1.1: `layout_permute_r8`) |
| Hold, permute partition | slack >= 0 | +9.7 ps | same |
| Setup, top (partitions by their views) | slack >= 0 | +34.7 ps | whole sign-off `vpu_top_eco`, PASS, `levels` accepting both partitions' ECO runs (release 1.1: `layout_top_r7`) |
| Hold, top | slack >= 0 | +21.1 ps | same |
| Flat timing across both levels, four lane-group placements, both sides of every partition pin extracted | slack >= 0 | setup SS +25.2 ps, hold SS +26.1 ps, hold FF +9.3 ps, in func and mbist; 0 of 2,057 crossing nets lack a side | `make eco-checks`, run make-signoff-433c28f |
| Functional SRAM paths with collars | >= 45 ps setup | lane group 632 / 440 ps, permute 623 / 416 ps (read / pin side), estimates | same |
| SLVT share | <= 32% of cells | 13.4% of 144,857 cells over the unit (lane group 15.9%, permute 8.8%, top 8.1%) | same |
| Static IR drop per level | 0.5% per partition, 2.5% top | lane group 0.30%, permute 0.17%, top 1.60% fed from the 54 bumps (VDD; VSS 0.87%), estimates | whole sign-off runs above |
| Static IR drop over both levels | 3% per rail | 1.90% on VDD at `u_group2`, 1.12% on VSS at `u_group3` | `make eco-checks` (`checks-ir-sum`), run make-signoff-433c28f |
| Outline (die area) | lane group 14,100, permute 22,700, top 93,700 um2 | 14,086, 22,651 and 93,643 um2 | whole sign-off runs above (`goals`) |
| Forward NTT | <= 3,400 cycles | 3,281 | `tests/bench/run.sh`, `+test=workload`; sign-off goals |
| Inverse NTT | <= 3,400 cycles | 3,281 | same |
| Multiply-accumulate | 8 coefficients per cycle | 8.000 | same |
| March C- on 28 macros, at most 8 active | <= 12,000 cycles | 10,252 in `BIST_CYCLES` (10,260 from the start write to done) | `tests/bench/run.sh`, `+test=bist_fault`; `tests/unit/run_mbist.sh` |
| Per-macro pass/fail over AHB-Lite | 28 flags | one stuck bit sets exactly its flag; a stuck bit in every macro sets all 28 | `+test=bist_fault` runs |
| Scan chains, port to port | <= 700 flops | 49 chains, 20,475 flops, longest 504 (permute); every chain flushed with no wrong bit | `make eco-checks`, run make-signoff-433c28f |
| Bank read to destination bank write | <= 22 cycles | 17 | `tests/unit/run_permute.sh` |
| Coverage | 90% lines and branches | 100% and 100% at every level (two reasoned exclusions at the top) | ECO runs above |
| Mutants | 26 of 30, 14 of 20 in control | lane group 30 and 20, permute 29 and 19, top 29 and 17 | ECO runs above |
| Scan capture observes each clock gate's enable | every gate, stuck at 0 and at 1 | 38 of 38 faults change the unload on the ECO netlists; 0 of 38 on release 1.1's, as expected | `make eco-checks` (`checks-capture`, `checks-capture-release`), run make-signoff-433c28f |
| ECO: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 at every level; 2 nets rerouted at each | ECO runs above (`frozen`, `goals`) |
| ECO: masks changed | fewest | lane group V1 and M2; permute partition and top V1, M2, V2 and M3 (M1 unchanged in the GDS, though sign-off counts the V1 vias on it) | `scripts/gds_xor.py` against release 1.1; run record Release 1.2 |
| `scan_en` at the shift clock, SS and FF | recorded | every path meets at the 0 ns minimum; at the unit's pin `scan_en` must change no earlier than 335.4 ps after a `clk` edge and settle 278.4 ps before the next; the gates' hold at FF at least 83.3 ps | `make eco-checks` (`checks-scan-en-timing`), run make-signoff-433c28f, the same as run scan-en-eco-07689ef |
| Standard cells | about 126,000 planned | 118,524 at synthesis over the unit, 144,857 routed, of them 9,009 hold cells (155,185 and 18,251 before the hold repair) | `layout_top_r6` (`all_levels_cells`); run record Hold repair |
| Power, workload and idle unit (TT) | recorded | unit 165.0 mW over the workload and 113.9 mW idle, of it the SRAMs 90.6 and 90.3 mW; the logic alone 74.4 and 23.5 mW (85.6 and 44.4 mW before the clock gates); estimates | whole sign-off runs above; run record Power and IR drop with the specification's SRAM figures and the bump map |
| Bump currents | recorded | worst VDD bump 9.8 mA at (340, 60) um, worst VSS bump 16.0 mA at (300, 60) um, each bump's in the integration notes | `make eco-checks` (`checks-bumps`), run make-signoff-433c28f |
| Hand-off views read as an integrator would | every item | 25 of 25 items on the ECO's views: LEF, Liberty at three corners, netlist with SPEF and each mode's SDC at every level, and the top's view against its netlist within +8 / -27 ps (at most 18.8 ps pessimistic) | `make checks-handoff` on the ECO's views, run make-signoff-433c28f |

## Closed and open

Closed in release 1.2: scan capture now observes every clock gate's enable
(design review G-05), by a metal-only ECO with its own sign-off, the capture
check that shows it, and the `scan_en` timing at the shift clock for the
tester (design review E-01 to E-05 on the ECO plan). Closed in release 1.1,
each with its run record or test: the unit's power with each SRAM macro
counted once, the top's IR analysis fed from its 54 bumps, the IR drop summed
over both levels and each bump's current, better tests for the partitions'
surviving mutants and property proofs for two more (design review P-04), and
a `make signoff` that names any missing command or module in its first
seconds. Closed in release 1.0: flat timing with both levels' parasitics,
clock gates, the hold repair, layout pictures from the GDS and the hand-off
views with their check.

Open items:

- Mutants. The top's draw on the patched RTL leaves 23, 96, 107 and 110
  alive. 23 holds the permute partition's transpose-side gate enable at 1, so
  the gate passes every edge, which no port of the top shows since nothing
  reads the gated registers outside their windows. The capture check forces
  the same fault at gate level and sees it, but sign-off draws mutants on the
  RTL with the benches alone. 110 (in the sequencer) changes nothing under the
  specified operation, as the property proofs in `tests/formal/survivors`
  (`run.sh`) show. 96 and 107 are a lane group's gate reset term and its
  count decrement: both change only when a gate passes an edge, which no
  output of the top shows, and no proof was written for them. Their
  counterparts in the lane group's own draw (11 and 94) are caught by the
  lane group's port bench. The permute partition's draw leaves 1 and 93
  alive, which change nothing under the specified sequencer bus, as
  `tests/formal/survivors/run_permute.sh` proves, but the sign-off's own
  proof, which knows no bus rules, counts them. The proof of 1 does not cover
  the cycles before the first command.
- Two of the permute port bench's catches (5 and 97) need a transpose write
  with no route ahead of it, and one (104) a BIST cycle with the macro set
  enabled and `bist_valid` low. The sequencer and the BIST controller never
  issue either, so those mutants change only power or nothing under legal
  sequences.
- The ECO leaves the OR cells that formed the old test enable in place, with
  their inputs on `scan_en` and `test_mode` and their outputs unconnected, and
  likewise the permute partition's inverter pair and the top's buffer behind
  them. In the partitions nothing reads `test_mode` any more, and the
  configurations list it as an unread input, since the pins are frozen.
- The capture check forces the gates' enable pins only. It leaves out the
  2,048 collar flops that take SRAM read data, and no scan pattern set was
  generated for the enable logic as a whole.
- The layout flow's own constraints time `scan_en` at the core clock, which
  is no operating condition. On the ECO layouts they read -2.0 ps at the
  permute partition (release 1.1: +12.2 ps). Every sign-off mode holds
  `scan_en` constant, and the shift-clock record above is what test needs.
- The top's IR analysis draws each partition's current at one point in its
  middle, so the top's share at a partition is its drop at that point, not
  at each of its M6 pins. No current-density limit is judged, since the kit
  states none.
- The hand-off SDC resolves each budget at one corner (setup at slow, hold at
  fast); each file states how far off it is at the other corners.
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
  signed-off design and in the clock gating plan, their fixes and the tests
  that cover them.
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
checks (`make checks`: SLVT share, SRAM paths, scan shift, flat timing with
both levels' parasitics, the floorplan check with utilization and chain
lengths, shuffle latency, the four-state reset check, the bump sources
against the routed straps with each bump's current, and the IR drop summed
over both levels). It then applies the release 1.2 ECO to the routed
databases (`make eco-layout`, into `build/eco/`), synthesizes the patched
RTL as the ECO's reference (`make eco-synth`), signs off each ECO
configuration, partitions first (`make signoff-vpu_top_eco`), and runs the
checks on the ECO layouts, the capture check on them and on release 1.1, the
`scan_en` timing record and the unit testbenches on the patched RTL (`make
eco-checks`). Last it collects the hand-off views from the ECO layouts
(`make handoff`: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF
and a self-contained SDC per mode of every level, the pin-order file, the
BIST map, the budgets table and a manifest with checksums, in
`build/handoff/`) and reads them back as an integrator would (`make
checks-handoff`). `make pictures` draws the layout pictures from the
final GDS. CI (`.ci/run`) runs
`make test`, the sign-off checks of the sources with coverage and mutants at
every level, synthesis, the lane group through placement, the equivalence
check, the early sign-off of every level, the floorplan check, and the ECO's
patched copies with the unit testbenches on them and the checks of its
configurations' sources.
`make test` also holds the RTL's command timing to the model's schedule
(`tests/bench/run_schedule_trace.sh`). The survivors' property proofs run
with `tests/formal/survivors/run.sh` (the top's 110, about two minutes) and
`tests/formal/survivors/run_permute.sh` (the permute partition's 1 and 93,
about 20 s), both with SymbiYosys, outside `make test` and CI.
`scripts/bump_sources.py write signoff/vpu_top.sources.toml` writes the top's
IR feed points after a change to the bump map.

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
