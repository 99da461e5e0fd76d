# FLAGSTONE-VPU

FLAGSTONE-VPU is the polynomial-ring vector unit of a homomorphic-encryption
accelerator, in ASAP7 at 1.25 GHz. Its eight Montgomery lanes do 4,096-point
NTTs, pointwise arithmetic and Galois automorphisms on limbs of 32-bit
residues. The top `vpu_top` holds four hardened lane groups `vpu_lane_group`,
the hardened permute partition `vpu_permute`, 28 SRAM macros with March C-
BIST, and 49 scan chains.

![Routed unit: four lane groups beside the permute partition, the strip under the north edge](doc/pictures/vpu_top.png)

The routed unit of release 3.0 from its GDS (`make pictures`, layouts of
6d1c0c5, runs `layout_*_r30`). Release 3.0 recovers area for the 64-unit
array: the unit is 348.6 x 231.7 um (80,762 um2, 13.8% less than release 2.1),
a lane group 117.9 x 104.2 um and the permute partition 98.1 x 216.5 um, at
the same function, clock, power bounds and margins.

## Targets and results

Figures come from the whole runs `layout_*_r30`, which the release run
make-signoff-9bff3a5 rebuilt byte for byte, and from `make checks` in that
run. Three figures in a cell are the lane group's, the permute partition's
and the top's. Power, IR and SRAM figures rest on typical-only SRAM views, so
they are estimates. Release 2.1's figures are in the
[release notes](doc/release_notes.rst).

| Target | Limit | Release 3.0 (9bff3a5) | Run |
|---|---|---|---|
| Core clock | 800 ps in `func` and `mbist` | signed off at every level | `layout_*_r30` |
| Outline (die area) | lane group 12,600, permute 21,500, top 82,000 um2 | 12,291, 21,235 and 80,762 um2 | same |
| Unit power idle, typical corner | <= 15 mW | 9.62 mW | `checks-power` |
| Unit power over the workload | <= 132.5 mW | 132.20 mW | same |
| SRAM power over a whole March C- run | <= 29.9 mW | 29.19 mW | same |
| Wake-up of a command that finds the partitions' clocks stopped | <= 4 cycles more, stated in the schedule | 0 cycles | `tests/bench/run_gating.sh` |
| `clk` late mean arrival at slow, `func` hand-off SDC header | <= 420 ps | 382.0 ps | `make handoff` |
| Partitions' mean clock arrivals, spread | <= 12 ps, assumed by the channel budgets | 1.3 ps SS, 6.2 ps FF | `make clock-segments-vpu_top` |
| Hold cells at the top | <= 1,600 | 1,063 | `layout_top_r30` |
| Setup, SS 0.63 V 100 C, 5% OCV, every mode, lane group | slack >= 0 | +40.9 ps | `layout_lane_group_r30` |
| Hold, SS, TT and FF, lane group | slack >= 0 | +10.1 ps | same |
| Setup, permute partition | slack >= 0 | +32.5 ps | `layout_permute_r30` |
| Hold, permute partition | slack >= 0 | +9.9 ps | same |
| Setup, top (partitions by their views) | slack >= 0 | +16.8 ps | `layout_top_r30` |
| Hold, top | slack >= 0 | +16.9 ps | same |
| Flat timing across both levels, four lane-group placements, both sides of every partition pin extracted | slack >= 0 | +19.7 ps setup, +9.5 ps hold | `checks-flat` |
| Functional SRAM paths with collars, the macros' gate enables included | >= 45 ps setup | lane group 297.5 ps, permute 282.3 ps | `checks-sram-*` |
| Clock at the macros, SS and FF | recorded | lane group 154.8 to 168.9 ps, permute 204.5 to 216.6 ps after the pin (SS) | `checks-macro-clocks-*` |
| SLVT share | <= 32% of cells | 20.0% of 155,363 (24.7%, 9.7%, 14.1%) | `checks-slvt-*` |
| Static IR drop per level | 0.5% per partition, 2.5% top | 0.36%, 0.23%, 2.10% | `layout_*_r30` |
| Static IR drop over both levels | 3% per rail | 2.42% VDD, 1.57% VSS | `checks-ir-sum` |
| Forward NTT | <= 3,400 cycles | 3,281 | `tests/bench/run.sh` |
| Inverse NTT | <= 3,400 cycles | 3,281 | same |
| Multiply-accumulate | 8 coefficients per cycle | 8.000 | same |
| March C- on 28 macros, at most 8 active | <= 12,000 cycles | 10,252 | same, `+test=bist_fault` |
| Per-macro pass/fail over AHB-Lite | 28 flags | the faulty macro's flag alone | same |
| A macro gate's enable stuck at 0 / at 1 | seen / listed | seen / power only | `tests/unit/run_mbist.sh` |
| Scan chains, port to port | <= 700 flops | longest 504 | `checks-scan-*` |
| Scan capture observes each logic clock gate's enable | every gate, stuck at 0 and at 1 | 48 of 48 faults | `checks-capture` |
| `scan_en` at the shift clock, SS and FF | recorded | 217.6 ps after, 1,589.7 ps before `clk` | `checks-scan-en-timing` |
| Bank read to destination bank write | <= 22 cycles | 17 | `tests/unit/run_permute.sh` |
| Coverage | 90% lines and branches | 100% | `layout_*_r30` |
| Mutants | 26 of 30, 14 of 20 in control | 30 / 19, 28 / 18, 29 / 17 | same |
| Standard cells | about 126,000 planned | 130,555 at synthesis | same |
| Bump currents | recorded | 13.1 mA VDD, 20.3 mA VSS | `checks-bumps` |
| Hand-off views read as an integrator would | every item | 25 of 25 | `checks-handoff` |

The run record [Area recovery](runs/023_area_recovery.rst) gives every level
before and after, and the specification's Outlines section the split.

## Open

- The unit draws 132.20 mW over the workload, 0.30 mW under its bound.
  The lane group draws 0.10 mW more than in release 2.1, with more flops
  sized up by the repair; the top's smaller tree cells made up for it.
- The permute partition's placed timing reads -48.7 ps after legalization,
  outside the 40 ps at which an idea is judged at placement. The clock tree
  stage's repair brings it to +0.1 ps and it signs off at +32.5 ps.
- The trims balance the partitions at SS only, and at FF they spread by 6.2 ps.
  The lane groups' clock pins see up to 20.0 ps of slew at SS.
- Mutants 15, 96, 103 and 108 (top), 110 (lane group), 1, 5, 91 and 93
  (permute) survive. Only the gating bench holds the hold-off and four wake
  terms. A macro gate stuck open shows in power alone.
- The capture check leaves out the SRAM gates and collar flops.
- No IR run on an NTT window, no current-density limit and no glitch power.
- The chip's clock must reach `clk` mid-north through the scratchpad's
  abutted edge (integration notes, Clocks). `scan_en` must settle about 1.6 ns
  before a `clk` edge. The hand-off SDC resolves each budget at one corner.

## Build and test

```
apt-get install python3-tk
python3 -m pip install pytest numpy
```

```
make test        # model, unit benches, the project's checks, the top-level testbench and the gating bench
```

`make synth`, `make place-LEVEL`, `make layout-LEVEL` (to GDS), `make early`,
`make equivalence` and `make checks` run the steps one at a time. `make
signoff` checks for its tools (`tools/preflight.sh`), then signs off every
level, partitions first, and runs `make checks`, `make handoff` and `make
checks-handoff`. `make pictures` draws the pictures, `make
clock-segments-vpu_top` reports the top's clock tree, `make partition-clocks`
the partitions' insertion, and `make area-table-LEVEL` a level's area by
region. CI (`.ci/run`) runs `make test` and the flow through placement.

Release 2.1, the last at the larger outline, stays rebuildable: `git checkout
da11919`, then `make signoff` on a clean clone. Its `lock` check passes only
against the limits locked for release 2.1, whose die-area goals are 14,100,
22,700 and 93,700 um2.

Release 2.0, the first 1.25 GHz release, stays rebuildable: `git checkout
b13940f`, then `make signoff` on a clean clone, against the limits locked
for release 2.1, which release 2.0 shares.

Release 1.3, the 1.125 GHz grade, stays rebuildable: `git checkout 26f4f5a`,
then `make signoff` on a clean clone. Its `lock` check passes only against
the limits locked for release 1.3, which hold `clk` at 0.889 ns. Earlier
releases build the same way from `433c28f` (release 1.2), `8f3901f`
(release 1.1) and `91238e5` (release 1.0), each against the limits locked
in its time.

## Documents

- [Specification](doc/plan.rst), [interface](doc/interface.rst),
  [schedule](doc/schedule.rst) and [design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst) and [port budgets](flow/constraints/budgets.rst)
- [Release notes](doc/release_notes.rst) and [runs](runs/)

## Tools

- The installed `signoff` command is the project's sign-off, configured in
  `signoff/` for each level. Only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence tools as listed in
  [tools/README.rst](tools/README.rst).
- OpenROAD and OpenSTA, Yosys, SymbiYosys with Yices, Verilator, KLayout
  with its Python module, Python 3 with pytest, NumPy and tkinter, GNU make.
- The ASAP7 kit and its SRAM views (`$FLOW_HOME/platforms/asap7`).
