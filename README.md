# FLAGSTONE-VPU

FLAGSTONE-VPU is the polynomial-ring vector unit of a homomorphic-encryption
accelerator, in ASAP7 at 1.25 GHz. Its eight Montgomery lanes do 4,096-point
NTTs, pointwise arithmetic and Galois automorphisms on limbs of 32-bit
residues. The top `vpu_top` holds four hardened lane groups `vpu_lane_group`,
the hardened permute partition `vpu_permute`, 28 SRAM macros with March C-
BIST, and 49 scan chains.

![Routed unit: four lane groups beside the permute partition, the strip under the north edge](doc/pictures/vpu_top.png)

The routed unit of release 2.1 from its GDS (`make pictures`, runs
`layout_*_r21`).

Release 3.0, in work and not signed off, recovers area for the 64-unit array
at the same function, clock, power and margins. Until it is measured, the
table gives release 2.1's figures.

## Targets and results

Figures come from the whole runs `layout_*_r21`, which the release run
make-signoff-da11919 rebuilt byte for byte, and `make checks` on them (power
run power-r21-da11919). Three figures in a cell are the lane
group's, the permute partition's and the top's. Power, IR and SRAM figures
rest on typical-only SRAM views, so they are estimates.

| Target | Limit | Release 2.1 (da11919) | Run |
|---|---|---|---|
| Core clock | 800 ps in `func` and `mbist` | signed off at every level | `layout_*_r21` |
| Unit power idle, typical corner | <= 15 mW | 9.90 mW | `checks-power` |
| Unit power over the workload | <= 132.5 mW | 132.12 mW | same |
| SRAM power over a whole March C- run | <= 29.9 mW | 29.19 mW | same |
| Wake-up of a command that finds the partitions' clocks stopped | <= 4 cycles more, stated in the schedule | 0 cycles | `tests/bench/run_gating.sh` |
| `clk` late mean arrival at slow, `func` hand-off SDC header | <= 420 ps | 386.3 ps | `make handoff` |
| Hold cells at the top | <= 1,600 | 1,355 | `layout_top_r21` |
| Setup, SS 0.63 V 100 C, 5% OCV, every mode, lane group | slack >= 0 | +26.0 ps | `layout_lane_group_r21` |
| Hold, SS, TT and FF, lane group | slack >= 0 | +11.6 ps | same |
| Setup, permute partition | slack >= 0 | +23.7 ps | `layout_permute_r21` |
| Hold, permute partition | slack >= 0 | +10.1 ps | same |
| Setup, top (partitions by their views) | slack >= 0 | +11.9 ps | `layout_top_r21` |
| Hold, top | slack >= 0 | +20.5 ps | same |
| Flat timing across both levels, four lane-group placements, both sides of every partition pin extracted | slack >= 0 | +5.5 ps setup, +8.9 ps hold | `checks-flat` |
| Functional SRAM paths with collars, the macros' gate enables included | >= 45 ps setup | lane group 340.5 ps, permute 120.3 ps | `checks-sram-*` |
| Clock at the macros, SS and FF | recorded | lane group 158.8 to 180.9 ps, permute 208.2 to 215.1 ps after the pin (SS) | `checks-macro-clocks-*` |
| SLVT share | <= 32% of cells | 18.2% | `checks-slvt-*` |
| Static IR drop per level | 0.5% per partition, 2.5% top | 0.34%, 0.21%, 1.94% | `layout_*_r21` |
| Static IR drop over both levels | 3% per rail | 2.25% VDD, 1.39% VSS | `checks-ir-sum` |
| Outline (die area) | lane group 12,600, permute 21,500, top 82,000 um2 | 14,086, 22,651 and 93,643 um2 | `layout_*_r21` |
| Forward NTT | <= 3,400 cycles | 3,281 | `tests/bench/run.sh` |
| Inverse NTT | <= 3,400 cycles | 3,281 | same |
| Multiply-accumulate | 8 coefficients per cycle | 8.000 | same |
| March C- on 28 macros, at most 8 active | <= 12,000 cycles | 10,252 | same, `+test=bist_fault` |
| Per-macro pass/fail over AHB-Lite | 28 flags | the faulty macro's flag alone | same |
| A macro gate's enable stuck at 0 / at 1 | seen / listed | seen / power only | `tests/unit/run_mbist.sh` |
| Scan chains, port to port | <= 700 flops | longest 504 | `checks-scan-*` |
| Scan capture observes each logic clock gate's enable | every gate, stuck at 0 and at 1 | 48 of 48 faults | `checks-capture` |
| `scan_en` at the shift clock, SS and FF | recorded | 238.9 ps after, 2,025.7 ps before `clk` | `checks-scan-en-timing` |
| Bank read to destination bank write | <= 22 cycles | 17 | `tests/unit/run_permute.sh` |
| Coverage | 90% lines and branches | 100% | `layout_*_r21` |
| Mutants | 26 of 30, 14 of 20 in control | 30 / 19, 28 / 18, 29 / 17 | same |
| Standard cells | about 126,000 planned | 130,538 at synthesis | same |
| Bump currents | recorded | 11.9 mA VDD, 19.4 mA VSS | `checks-bumps` |
| Hand-off views read as an integrator would | every item | 25 of 25 | `checks-handoff` |

## Open

- Release 3.0's outlines are set but not yet laid out.

Carried over from release 2.1 (release notes, Release 2.1):

- The partitions' mean clock arrivals spread by 26.5 ps at SS, over the
  budgets' 12 ps. The lane groups' clock pins see up to 27.9 ps of slew.
- Mutants 15, 96, 103 and 108 (top), 110 (lane group), 1, 5, 91 and 93
  (permute) survive. Only the gating bench holds the hold-off and four wake
  terms. A macro gate stuck open shows in power alone.
- The capture check leaves out the SRAM gates and collar flops.
- No IR run on an NTT window, no current-density limit and no glitch power.
  The `hclk` tree has three levels.
- The chip's clock must reach `clk` mid-north, in the scratchpad's pin
  order. `scan_en` must settle about 2 ns before a `clk` edge. The hand-off
  SDC resolves each budget at one corner.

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
checks-handoff`. `make pictures` draws the pictures, and `make
clock-segments-vpu_top` reports the top's clock tree. CI (`.ci/run`) runs
`make test` and the flow through placement.

Release 2.1 stays rebuildable: `git checkout da11919`, then `make signoff` on
a clean clone, against the limits locked for release 2.1.

Release 2.0, the first 1.25 GHz release, stays rebuildable: `git checkout
b13940f`, then `make signoff` on a clean clone, against the same locked
limits.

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
