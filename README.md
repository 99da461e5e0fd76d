# FLAGSTONE-VPU

FLAGSTONE-VPU is the polynomial-ring vector unit of a homomorphic-encryption
accelerator, in ASAP7 at 1.125 GHz. It does forward and inverse 4,096-point
NTTs, pointwise multiply, multiply-accumulate, add and subtract, and Galois
automorphisms on limbs of 32-bit residues, with eight Montgomery lanes. The top
level `vpu_top` contains four copies of the hardened lane group
`vpu_lane_group`, one hardened permute partition `vpu_permute`, 28 SRAM macros
behind BIST collars, and scan. The chip carries 64 copies of the unit.

The design is not signed off. No layout has been built yet, so this page has
no layout picture and every result below is still to be measured.

## Documents

- [Specification](doc/plan.rst): the design, its floorplan and clocking, with
  the main sizes and margins derived.
- [Interface](doc/interface.rst): ports, commands and registers.
- [Schedule](doc/schedule.rst): the cycle-by-cycle schedule of each operation.
- [Integration notes](doc/integration.rst): hand-off views, boundary, bump map,
  pin order and the BIST group map (`handoff/bist_groups.csv`).
- [Design review](doc/design_review.rst): faults found in the plan, their
  fixes and the tests that cover them.

## Tests and builds

```
make test        # model, unit benches and the top-level testbench
```

Synthesis of each level, the early sign-off and the equivalence check run as
`make synth`, `make early` and `make equivalence`.

## Tools

- The installed `signoff` command, the project's sign-off, configured in
  `signoff/` for each level.
- Synthesis, place and route, simulation and equivalence tools as listed in
  [tools/README.rst](tools/README.rst), with their versions and the step each
  one runs. Everything specific to those tools is kept in `tools/`.
- OpenROAD and OpenSTA, Yosys, Verilator, KLayout, Python 3 with pytest and
  NumPy, GNU make.
- The ASAP7 kit and its SRAM views from the installed flow platform
  (`$FLOW_HOME/platforms/asap7`). The SRAM timing views are typical-only, so
  every SRAM timing figure is an estimate.

## Targets and results

Every figure names its source. The cycle counts come from RTL simulation
(`tests/bench/run.sh` at commit 06ec744, whose nine runs and
corrupted-expectation check all passed, and the unit benches), the scan chains
from the floorplan check of the placed levels. Nothing has been routed, so no
timing, power or IR figure exists yet.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, every mode | slack >= 0 | not yet measured | |
| Hold, SS and FF, every mode | slack >= 0 | not yet measured | |
| Flat timing across both levels, all four lane-group placements | slack >= 0 | not yet measured | |
| Functional SRAM paths with collars | setup slack >= 45 ps | not yet measured | |
| SLVT share | <= 32% of cells | not yet measured | |
| Static IR drop | <= 0.5% per partition, <= 2.5% top | not yet measured | |
| Forward NTT | <= 3,400 cycles | 3,281 cycles | `tests/bench/run.sh`, `+test=workload` |
| Inverse NTT | <= 3,400 cycles | 3,281 cycles | `tests/bench/run.sh`, `+test=workload` |
| Multiply-accumulate | 8 coefficients per cycle | 8.000 | `tests/bench/run.sh`, `+test=workload` |
| March C- on 28 macros, at most 8 active | <= 12,000 cycles | 10,261 cycles from the start write to `cmd_idle` (10,252 in `BIST_CYCLES`), at most 8 active | `tests/bench/run.sh`, `+test=workload`; `tests/unit/run_mbist.sh` |
| Scan chains, port to port | <= 700 flops per chain | 755 in the permute partition: missed; 399 lane group, 336 top | `scripts/check_floorplan.py` on the placed levels |
| Bank read to destination bank write | <= 22 cycles | 17 cycles | `tests/unit/run_permute.sh` |
| Standard cells, whole unit | about 126,000 planned | about 124,000 before hold repair | synthesis of the three levels |
