# FLAGSTONE-VPU

FLAGSTONE-VPU is the polynomial-ring vector unit of a homomorphic-encryption
accelerator, in ASAP7 at 1.125 GHz. It does forward and inverse 4,096-point
NTTs, pointwise multiply, multiply-accumulate, add and subtract, and Galois
automorphisms in both domains on limbs of 32-bit residues, with eight Montgomery
lanes. The top level `vpu_top` contains four copies of the hardened lane group
`vpu_lane_group`, one hardened permute partition `vpu_permute`, 28 SRAM macros
behind BIST collars, March C- memory BIST and 49 scan chains. The chip carries
64 copies of the unit.

![Routed top level: four lane groups beside the permute partition, the strip under the north edge](doc/vpu_top_layout.png)

The picture is the routed top (`build/vpu_top/final.def` of the layout run
that the whole sign-off of the top read at 22:38, flow at 126ded1), drawn by
`flow/scripts/picture.tcl` with the partitions as their abstracts.

The design is **not signed off**. The RTL is frozen at e92b871. Both partitions
are routed to GDS, and their whole sign-off runs pass every check but the
items listed in `signoff/pending`. What is still open is listed below the
table.

## Targets and results

Each result names the run that gave it. SRAM figures rest on the kit's
typical-only SRAM timing view, so they are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, every mode, lane group | slack >= 0 | +35.8 ps | whole sign-off `layout_lane_group_r2` (RTL e92b871, layout before 126ded1) |
| Hold, SS, TT and FF, lane group | slack >= 0 | +10.0 ps (FF) | same |
| Setup, permute partition | slack >= 0 | +40.8 ps | whole sign-off `layout_permute_r2` (RTL e92b871, layout before 126ded1) |
| Hold, permute partition | slack >= 0 | +10.0 ps (FF) | same |
| Setup, top (partitions by their views) | slack >= 0 | -47.2 ps on one endpoint, `limb_out_ready` into the permute partition; every other endpoint met | whole sign-off `layout_top_r1` |
| Hold, top | slack >= 0 | +9.9 ps | same |
| Flat timing across both levels, four lane-group placements | slack >= 0 | setup SS -13.3 ps (40 endpoints, all `limb_out_ready` into the skid buffer), hold SS +15.3 ps, hold FF -0.8 ps (3 endpoints, `limb_in_data` into `limb_in_q`) | `make checks-flat` on the routed layouts read by `layout_top_r1`, SDC of d0c8d87 |
| Functional SRAM paths with collars | >= 45 ps setup | lane group 540 / 478 ps, permute 519 / 403 ps (read / pin side), estimates | `scripts/check_sram_paths.sh` on the routed layouts of 2ed8afe |
| SLVT share | <= 32% of cells | 10.2% of 151,851 cells over the unit | `scripts/check_slvt.py` on the routed layouts of 2ed8afe |
| Static IR drop | 0.5% per partition, 2.5% top | lane group 0.26%, permute 0.18%, top 0.72% | whole sign-off runs above |
| Forward NTT | <= 3,400 cycles | 3,281 | `tests/bench/run.sh`, `+test=workload` |
| Inverse NTT | <= 3,400 cycles | 3,281 | `tests/bench/run.sh`, `+test=workload` |
| Multiply-accumulate | 8 coefficients per cycle | 8.000 | `tests/bench/run.sh`, `+test=workload` |
| March C- on 28 macros, at most 8 active | <= 12,000 cycles | 10,252 in `BIST_CYCLES` (10,260 from the start write to done) | `tests/bench/run.sh`, `+test=bist_fault`; `tests/unit/run_mbist.sh` |
| Per-macro pass/fail over AHB-Lite | 28 flags | one stuck bit sets exactly its flag; a stuck bit in every macro sets all 28 | `+test=bist_fault` runs |
| Scan chains, port to port | <= 700 flops | longest 504 (permute), 399 (lane group), 336 (top); every chain flushed with no wrong bit | `scripts/check_floorplan.py`, `scripts/scan_shift_sim/` on the routed layouts of 2ed8afe |
| Bank read to destination bank write | <= 22 cycles | 17 | `tests/unit/run_permute.sh` |
| Coverage | 90% lines and branches | 100% and 100% (two reasoned exclusions) | `signoff run --only coverage`, CI at 3ef49ad |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (top) | `signoff run --only mutants`, CI at 3ef49ad |
| Standard cells | about 126,000 planned | 118,000 at synthesis, about 152,000 routed (hold and port buffers) | synthesis ci-2ed8afe, routed layouts of 2ed8afe |

## Open items

- `limb_out_ready` misses setup by 47 ps at the top and by 13 ps flat. The
  port's 400 ps, an OR gate and the permute partition's 450 ps input budget,
  with two hold buffers behind its pin, leave no room. The fix is a register
  behind the port and one more skid entry, an RTL change that is not made yet.
- Flat hold at FF misses by 0.8 ps on three `limb_in_data` bits into the top's
  input registers. Its fix is a hold buffer each, as a scripted ECO.
- `limb_in_valid` reaches logic at the top with no port buffer
  (`electrical`).
- The partitions were laid out again after their whole runs (clock tree
  change 126ded1), so the top's `levels` check has no run of theirs on the GDS
  it reads.
- `record`: no whole run has passed at any level, so `runs/signoff.csv`
  holds no figures yet.
- The partitions' gate-level stuck-bit runs did not plant their fault in the
  flattened netlist in the runs above. The SRAM models' path rule (e14ce10)
  and the bench (174eb76) now match renamed macros, which no whole run has
  shown yet.
- The locked planned cell counts are twice the requirements' estimates at
  every level (see `signoff/pending`). The measured counts are inside both.
- The top's own LEF and Liberty views (8c5385c) have not been read by any
  check yet.
- No clock gates are instantiated: `vpu_clock_gate` exists, but no register
  bank uses it, so the placed timing has scan flops but no clock gates.

## Documents

- [Specification](doc/plan.rst): the design, its floorplan and clocking, with
  the main sizes and margins derived.
- [Interface](doc/interface.rst): ports, commands and registers.
- [Schedule](doc/schedule.rst): the cycle-by-cycle schedule of each operation.
- [Integration notes](doc/integration.rst): hand-off views, boundary, bump map,
  pin order and the BIST group map (`handoff/bist_groups.csv`).
- [Port budgets](flow/constraints/budgets.rst) of both partitions.
- [Design review](doc/design_review.rst): faults found in the plan, their
  fixes and the tests that cover them.
- [Runs](runs/): the table of runs and a record of each run that decided
  something.

## Tests and builds

```
make test        # model, unit benches, the project's checks and the top-level testbench
```

`make synth`, `make place-LEVEL`, `make layout-LEVEL` (to GDS), `make early`,
`make equivalence` and `make checks` run the steps one at a time, and
`make signoff` rebuilds every level from the synthesized netlist to GDS and runs
the sign-off command and the project's own checks. `make handoff` collects the
hand-off views of every level in `build/handoff/`. CI (`.ci/run`) runs
`make test`, the sign-off checks of the sources with coverage and mutants at
every level, synthesis, the lane group through placement, the equivalence
check, the early sign-off of every level and the floorplan check.

## Tools

- The installed `signoff` command is the project's sign-off, configured in
  `signoff/` for each level. Only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence tools as listed in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs. Everything specific to those tools is kept in `tools/`.
- OpenROAD and OpenSTA, Yosys, Verilator, KLayout, Python 3 with pytest and
  NumPy, GNU make.
- The ASAP7 kit and its SRAM views from the installed flow platform
  (`$FLOW_HOME/platforms/asap7`).
