# Saumur-XBAR

Saumur-XBAR is the L1-to-L2 crossbar slice of a training GPU. It links the vector
L1 caches of eight compute units to the four L2 channels of a shader engine, with
one arbitrated request channel and one broadcast response bus per L2 channel,
256-bit beats, in-order read responses through per-port reorder buffers, and a
register port on its own 100 MHz clock. It is implemented flat in ASAP7 at
1.0 GHz with 24 `fakeram7_64x256` macros.

![routed layout](runs/route_3/layout.png)

The design is **not signed off**. The RTL is frozen, and the routed layout of
commit `00629f2` has had one whole sign-off run (`runs/signoff_1.rst`). Its
misses, which share one cause in the names of the port buffers, stand in
`signoff/pending`, and its last checks (clocks, routing, DRC, IR drop, goals)
did not report before the run was stopped.

## Targets and results

Figures come from commit `00629f2` (layout, sign-off run `runs/signoff_1.rst`)
and the runs named in the last column. Slacks marked "flow" are the flow's own
extraction; the others are sign-off's.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | met at every corner in both modes (sign-off); +29.9 ps (flow) | `runs/signoff_1.rst` |
| hold at FF and SS | >= 0 | **missed**: -50 ps at SS, -39 ps at FF on input ports whose wires lost their parasitics (sign-off); +6.2 ps at FF (flow) | `runs/signoff_1.rst` |
| register port clock | 100 MHz, asynchronous | constrained, crossings bounded; early check passes | `runs/place_3.rst` |
| modes | func, shift (16 chains at 100 MHz) | both constrained; 16 chains of 3,109 or 3,110 flip-flops; shift simulation of the routed netlist passes | `runs/route_3.rst` |
| uncertainty | 30 ps setup, 8 ps hold | in both SDCs, early check passes | `runs/place_3.rst` |
| port budgets | CU 500 ps, L2 400 ps, register port 4 ns | in both SDCs, early check passes | `runs/place_3.rst` |
| utilization, near-square outline | 48% | 47.9% routed, core 381.24 um square | `runs/route_3.rst` |
| pin sides, routing layers | CU 0-3 west, 4-7 east, L2 south, rest north; up to M7 | floorplan check passes | `runs/place_3.rst` |
| port-register clock skew | within 50 ps of the mean arrival | 22.1 ps at SS (clock report) | `runs/route_3.rst` |
| SLVT share | at most 32% of cells | 0% (LVT only) | `runs/route_3.rst` |
| static IR drop | within 3% per rail, 4 mW a macro | **not measured**: power stopped on the port buffers' names | `runs/signoff_1.rst` |
| request throughput, every L2 port | >= 990 beats per 1,000 cycles | 1000 | bench `workload` |
| response throughput, every L2 port | >= 990 beats per 1,000 cycles | 999 | bench `workload` |
| zero-load latency, request | <= 7 cycles | 6 (read 4, write 6) | bench `latency` |
| zero-load latency, response | <= 7 cycles | 4 | bench `latency` |
| planned size | about 50,000 cells in the requirements, 100,000 in the limits | 124,408 cells at synthesis | `runs/synth_1.rst` |

## Status

Closed: the specification, interface and design review table; the full RTL,
frozen; the testbench (twelve runs, with coverage and mutants); the protocol and
pipeline models; constraints for both modes; synthesis; floorplan, power grid,
sixteen scan chains, placement, clock trees, routing, fill and GDS; the outline,
fixed at a 381.24 um core (die 385.56 um square, 148,657 um2) for 48%; the
project's own checks (scan shift, four-state reset, design figures, clock
report).

Open: the sign-off misses listed in `signoff/pending`, and the two changes
after netlist freeze, whose rules stand in the specification.

## Building

| command | what it does |
|---|---|
| `make test` | what CI runs: the bench with coverage and mutants, and beside it synthesis, the flow through placement, equivalence of the placed netlist, the floorplan check, scan shift and four-state runs, and the early sign-off check |
| `make synth`, `make place`, `make final` | synthesis, the flow through placement, and through routing and GDS, each stage saved in `build/flow` and redone only when its inputs' content changes |
| `make signoff` | the whole flow, the project's own checks on the final layout, and the whole sign-off run |
| `make model` | the protocol model checks (outside CI) |

The project needs the `signoff` command, which is the sign-off, together with
Verilator, OpenROAD, KLayout and rumur. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each one runs are
listed in [tools/README.rst](tools/README.rst).

## Documents

- `doc/specification.rst`: the design, pipeline, floorplan, clocks, scan and verification plan
- `doc/interface.rst`: ports and registers, complete enough to verify from
- `doc/design_review.rst`: the review findings and their fixes
- `doc/models.rst`: the protocol model checks
- `runs/`: the run table and the records of runs that decided something

## Known weaknesses

- The netlist has 124,408 cells against the requirements' 50,000 and the limits'
  planned 100,000 (within the 1.5 times that sign-off allows). The record of the
  first synthesis gives the causes. Hold repair and port buffers take the routed
  layout to about 201,000 cells.
- Two mutants of the CU ingress survive. Both change the write flag of a buffer
  entry that holds a data beat, which nothing reads unless the entry is a control
  beat, so no test can catch them. 28 of 30 mutants and 20 of 20 control mutants
  are caught.
- The reorder buffer loses one release cycle in two cases of out-of-order
  arrival (specification, Reorder buffer). The port still moves 999 beats per
  1,000 cycles with four channels answering it.
- The message model is cut down to fit five minutes (see `doc/models.rst`), and
  its liveness is checked by invariants and a wait bound, not by a liveness
  property. The models were written alongside the RTL, not before it.
- Global routing leaves a few edges over the layer reserve (with free tracks),
  which detailed routing clears; the stage stops only on an edge with no free
  track.
- CI takes about 19 minutes, most of it the early sign-off check.
