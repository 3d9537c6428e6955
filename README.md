# Saumur-XBAR

Saumur-XBAR is the L1-to-L2 crossbar slice of a training GPU. It links the vector
L1 caches of eight compute units to the four L2 channels of a shader engine, with
one arbitrated request channel and one broadcast response bus per L2 channel,
256-bit beats, in-order read responses through per-port reorder buffers, and a
register port on its own 100 MHz clock. It is implemented flat in ASAP7 at
1.0 GHz with 24 `fakeram7_64x256` macros.

![placed layout](runs/place_3/layout.png)

The design is **not signed off**. It has been taken through placement, and
clock tree, routing and the whole sign-off run are still to come.

## Targets and results

Figures come from commit `b7a56ac` (layout and bench) and the runs named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | -7.6 ps after placement, +57.8 ps at global route (estimates, ideal clocks, before setup repair) | `runs/place_3` |
| hold at FF and SS | >= 0 | not measured yet (no clock tree) | |
| register port clock | 100 MHz, asynchronous | constrained, early check passes | `runs/place_3` |
| modes | func, shift (16 chains at 100 MHz) | both constrained; 16 chains of 3,109 or 3,110 flip-flops, shift simulation passes | `runs/place_3` |
| uncertainty | 30 ps setup, 8 ps hold | in both SDCs, early check passes | `runs/place_3` |
| port budgets | CU 500 ps, L2 400 ps, register port 4 ns | in both SDCs, early check passes | `runs/place_3` |
| utilization, near-square outline | 48% | 48.7% placed, core 366.1 um square | `runs/place_3` |
| pin sides, routing layers | CU 0-3 west, 4-7 east, L2 south, rest north; up to M7 | floorplan check passes | `runs/place_3` |
| SLVT share | at most 32% of cells | 0% (LVT only) | `runs/synth_1` |
| static IR drop | within 3% per rail, 4 mW a macro | not measured yet | |
| request throughput, every L2 port | >= 990 beats per 1,000 cycles | 1000 | bench `workload` (sign-off bench check) |
| response throughput, every L2 port | >= 990 beats per 1,000 cycles | 999 | bench `workload` |
| zero-load latency, request | <= 7 cycles | 6 (read 4, write 6) | bench `latency` |
| zero-load latency, response | <= 7 cycles | 4 | bench `latency` |
| planned size | about 50,000 cells in the requirements, 100,000 in the limits | 124,408 cells at synthesis (124,331 in the first) | `runs/synth_1`, `runs/place_3` |

## Status

Closed: the specification and interface, the design review table, the full RTL,
the testbench (twelve runs, coverage and mutants pass), the constraints for both
modes, synthesis, and the floorplan, power grid, scan stitching and placement.

Open: clock trees, routing, GDS, the whole sign-off run, and the project's own
scan shift, four-state and IR checks. Misses stand in `signoff/pending`.

## Building

| command | what it does |
|---|---|
| `make test` | what CI runs: the bench with coverage and mutants, synthesis, the flow through placement, equivalence of the placed netlist, the early sign-off check and the floorplan check |
| `make synth`, `make place` | synthesis, and the flow through placement, each stage saved in `build/flow` |
| `make model` | the protocol model checks (outside CI) |
| `make signoff` | the whole sign-off run |

The project needs the `signoff` command, which is the sign-off, together with
Verilator, OpenROAD, KLayout and rumur. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each one runs are
listed in [tools/README.rst](tools/README.rst).

## Documents

- `doc/specification.rst`: the design, pipeline, floorplan and clocking
- `doc/interface.rst`: ports and registers, complete enough to verify from
- `doc/design_review.rst`: the review findings and their fixes
- `doc/models.rst`: the protocol model checks
- `runs/`: the run table and the records of runs that decided something

## Known weaknesses

- The netlist has 124,408 cells against the requirements' 50,000 and the limits'
  planned 100,000 (within the 1.5 times that sign-off allows). The record of the
  first synthesis gives the causes.
- Two mutants of the CU ingress survive. Both change the write flag of a buffer
  entry that holds a data beat, which nothing reads unless the entry is a control
  beat, so no test can catch them. 28 of 30 mutants and 20 of 20 control mutants
  are caught.
- The reorder buffer loses one release cycle in two cases of out-of-order
  arrival (specification, Reorder buffer). The port still moves 999 beats per
  1,000 cycles with four channels answering it.
- The message model is cut down to fit five minutes (see `doc/models.rst`), and
  its liveness is checked by invariants and a wait bound, not by a liveness
  property.
