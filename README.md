# Saumur-XBAR

Saumur-XBAR is the L1-to-L2 crossbar slice of a training GPU. It links the vector
L1 caches of eight compute units to the four L2 channels of a shader engine, with
one arbitrated request channel and one broadcast response bus per L2 channel,
256-bit beats, in-order read responses through per-port reorder buffers, and a
register port on its own 100 MHz clock. It is implemented flat in ASAP7 at
1.0 GHz with 24 `fakeram7_64x256` macros.

<img src="runs/route_5/layout.png" alt="routed layout of the base" width="300">

Release 1.0 ships both revisions of the block, each **signed off**: the base
`saumur_xbar`, and revision B `saumur_xbar_b`, which carries the two functional
changes after netlist freeze, made by ECOs on the base's final layout. Each
revision's whole sign-off run with `--release` ended in SIGNOFF PASS in both
modes at SS, TT and FF, with an empty pending list.

## Release 1.0

| revision | release run | commit of the run | record |
|---|---|---|---|
| base `saumur_xbar` | `signoff_6`: SIGNOFF PASS, 31 checks passed | `57fb9c5` | `runs/signoff_6.rst` |
| revision B `saumur_xbar_b` | `signoff_b_2`: SIGNOFF PASS, 31 checks passed | `eb19213` | `runs/signoff_b_2.rst` |

Release 1.0 is the commit that adds this section. The commits after
`57fb9c5`, the base's release run, change only this README, run records in
`runs/` (not `runs/signoff.csv`) and the integration and ECO notes in `doc/`,
none of them an input of either revision's build or sign-off, so both release
runs judged the layouts that the release commit rebuilds. Each run began on an
empty build folder and rebuilt its layout from committed files first.

What ships, for each revision, from `make views` (the base in `build/views`,
revision B in `build/rev_b/views`):

- the GDS, merged with the standard cells' layouts (the kit has no layout of
  `fakeram7_64x256`, so its 24 instances stay empty cells for the top to fill),
  and the LEF abstract;
- Liberty timing models at SS, TT and FF, each written by a timer run of its own;
- the gate-level netlist, without and with supply connections, and the SPEF;
- the SDC of each mode (`func`, `shift`) and the timing models' SDCs;
- the pin order, which is the same for both revisions (`make check-pin-order`),
  also kept in `doc/saumur_xbar_pins.csv`.

`doc/integration.rst` describes the views, the supplies, clocks and port timing,
and what revision B changes at the ports and registers (register 0x01 and the
arbitration order); `doc/interface.rst` gives both revisions' registers.

`make signoff` rebuilds both layouts from a clean checkout and runs both whole
sign-offs one after the other (`make signoff SIGNOFF_ARGS=--release` for
release runs). On a 15-core, 47 GB machine with nothing beside it, the base's
part took 6 hours 8 minutes (`signoff_6`) and revision B's 6 hours 33 minutes
(`signoff_b_2`, which began on an empty build folder and so rebuilt the base's
layout too, about 13 minutes of it). `make signoff` therefore takes about
12 hours 30 minutes there. It has not been timed as one command: the two
release runs were made separately, each with `make signoff-base` or
`make signoff-b` and `SIGNOFF_ARGS=--release`.
Two whole runs cannot share that machine: the sign-off process holds 14 to
18 GB and each constraint audit 4.4 GB.

## Targets and results

The base's figures come from its release run `signoff_6` at `57fb9c5` and its
routed layout (`route_5`), revision B's from its release run `signoff_b_2` at
`eb19213` and its layout (`rev_b_1`, rebuilt to the same figures), except
where a run is named. Slacks marked "flow" are the flow's own extraction; the
others are sign-off's.

| target | specification | base (`signoff_6`, `57fb9c5`) | revision B (`signoff_b_2`, `eb19213`) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | met at every corner in both modes: +41.4 ps at SS; +26.9 ps (flow, `route_5`) | met at every corner in both modes: +27.2 ps at SS; +9.5 ps (flow, `rev_b_1`) |
| hold at FF and SS | >= 0 | +7.3 ps at FF, +18.6 ps at SS | +7.3 ps at FF, +18.1 ps at SS |
| register port clock | 100 MHz, asynchronous | crossings pass in both modes | crossings pass in both modes |
| modes | func, shift (16 chains at 100 MHz) | setup and hold pass in both at SS, TT and FF; 16 chains of 3,109 or 3,110 flip-flops; shift simulation of the routed netlist passes | the same; 16 chains of 3,111 or 3,112; shift simulation passes |
| uncertainty | 30 ps setup, 8 ps hold | in both SDCs; sdc, constrained and exceptions pass | the same SDCs; sdc, constrained and exceptions pass |
| port budgets | CU 500 ps, L2 400 ps, register port 4 ns | in both SDCs, counted from the mean clock arrival; sdc, constrained and exceptions pass | the same |
| utilization, near-square outline | 48% | 48.3% routed, core 381.24 um square | 48.3% on the same outline |
| ECO room beside arbiters, slot tables, registers | densest 10 um bin below 65% | 57%, 64%, 57% after placement (`runs/route_4.rst`) | both changes placed in it; no base cell moved or resized (goal: at most 4,117) |
| pin sides, routing layers | CU 0-3 west, 4-7 east, L2 south, rest north; up to M7 | floorplan check passes (`runs/route_4.rst`); no net above M7 | the same pins; the pin-order check passes; no net above M7 |
| port-register clock skew | within 50 ps of the mean arrival | 28.9 ps at SS, 23.2 ps at TT, 19.1 ps at FF; 24.8 ps at SS (clock report) | 30.4 ps at SS, 24.7 ps at TT, 20.4 ps at FF; 26.7 ps at SS (clock report) |
| clock-pin slew | at most 60 ps at TT | 27.1 ps (sign-off), 27.4 ps (clock report) | 28.4 ps (sign-off), 29.4 ps (clock report) |
| SLVT share | at most 32% of cells | 0% (LVT only) | 0% |
| static IR drop at TT | within 3% per rail, 4 mW a macro | 1.32% on VDD, 1.07% on VSS, 247.0 mW (macro power from Liberty, an estimate), supplies ideal at the M9 straps | 1.32% on VDD, 1.07% on VSS, 246.8 mW |
| DRC, LVS | no rule beyond a stock block's | drc passes on 305 of 1,521 windows, lvs passes (metal traced to every pin); the router's rules, opens and shorts pass with 0 violations | the same, on revision B's GDS |
| request throughput, every L2 port | >= 990 beats per 1,000 cycles | 1000 (bench `workload`) | 1000 |
| response throughput, every L2 port | >= 990 beats per 1,000 cycles | 999 (bench `workload`) | 1000 |
| zero-load latency, request | <= 7 cycles | 6 (read 4, write 6; bench `latency`) | 6 |
| zero-load latency, response | <= 7 cycles | 4 (bench `latency`) | 4 |
| planned size | about 50,000 cells in the requirements, 100,000 in the limits | 124,384 cells at synthesis (sign-off's count; 124,408 in the first synthesis, `runs/synth_1.rst`), 205,854 placed | 124,589 at synthesis, 206,731 placed |
| die area | at most 148,657 um2 (locked goal) | 148,656.5 um2 | 148,656.5 um2 |

## Status

Closed: the specification, interface and design review table; the full RTL,
frozen; the testbench (twelve runs, with coverage and mutants); the protocol and
pipeline models; constraints for both modes; synthesis; floorplan, power grid,
sixteen scan chains, placement, clock trees, routing, the timing ECO stage, fill
and GDS; the outline, fixed at a 381.24 um core (die 385.56 um square,
148,657 um2) for 48%, now a locked goal; the project's own checks (scan shift,
four-state reset, design figures, clock report), each seen to fail on a planted
fault in the sign-off's fault list; the whole sign-off run of the routed layout
with the constraint audits and the clock check (`signoff_5`), the recorded
run of the audits that completes its figures (`record_base_1`), and the base's
whole run with `--release`, which ended in SIGNOFF PASS (`signoff_6`, at `57fb9c5`); the hand-off
views of both revisions; the account of the cells added after synthesis
(`runs/cells_route_5.rst`).

Revision B's RTL is the frozen RTL with two patches in `eco/` (read-before-write
priority with a loss count per CU port, and the unexpected-response flags at
register 0x01), reviewed as a plan change (`doc/design_review.rst`). The
testbench and reference model take `+revision=b`, and revision B's bench,
coverage and mutants pass in sign-off (`runs/bench_b_1.rst`). Both ECOs are
made on the final base layout (`runs/rev_b_1.rst`, `doc/eco_flow.rst`): no cell
of the base moved or was resized, the clock tree, pins, outline and power grid
are unchanged, the arbiter loop keeps 13.6 ps of setup at SS after the first
change and 10.0 ps in revision B by the flow's extraction, and the netlists of
both steps are proved equal to their RTL. The layout with the first change
alone passed every logic and timing check, with the constraint audits, in both
modes at SS, TT and FF (`runs/eco1_1.rst`, at `311f830`). Revision B's whole
run with `--release` ended in SIGNOFF PASS (`signoff_b_2`, at `eb19213`), its
figures within the bounds of those recorded in `runs/record_b_1.rst`. `make views`
builds the hand-off views of both revisions and checks that their pin order
is the same (`doc/integration.rst`).

Open: nothing that release 1.0 needs; the pending lists are empty (since
`cf7474f`). The weaknesses below stay listed.

## Building

| command | what it does |
|---|---|
| `make test` | what CI runs: the bench with coverage and mutants on the base and on revision B, and beside it synthesis, the flow through placement, equivalence of the placed netlist, the floorplan check, scan shift and four-state runs, and the early sign-off check |
| `make synth`, `make place`, `make final` | synthesis, the flow through placement, and through routing, the timing ECO stage, fill and GDS, each stage saved in `build/flow` and redone only when its inputs' content changes |
| `make signoff` | the whole flow, the project's own checks on the final layout, and the whole sign-off run (`SIGNOFF_THREADS`, 12 by default; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views` | the hand-off views of the base in `build/views` and of revision B in `build/rev_b/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of each mode and the pin order), then `make check-pin-order`, which fails where the two pin orders differ; `make views-base` and `make views-b` make one set |
| `make rtl-eco1`, `make rtl-b` | the frozen RTL with the first change, and revision B with both, in `build/rtl_eco1` and `build/rtl_b` |
| `make final-b`, `make figures-b`, `make equiv-eco1`, `make equiv-b`, `make scan-shift-b` | the two ECOs, fill and GDS of revision B in `build/rev_b`, their change figures, the proofs of both steps against their RTL, and scan shift on the final netlist |
| `make model` | the protocol model checks (outside CI) |
| `make bench-b` | the RTL of revision B (`make rtl-b`) and every run of its testbench on it in the simulator: the runs of `design_b.json` and the seed-2 repeats of the base runs (outside CI) |

The project needs the `signoff` command, which is the sign-off, together with
Verilator, OpenROAD, KLayout and rumur. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each one runs are
listed in [tools/README.rst](tools/README.rst).

## Documents

- `doc/specification.rst`: the design, pipeline, floorplan, clocks, scan and verification plan
- `doc/interface.rst`: ports and registers, complete enough to verify from
- `doc/design_review.rst`: the review findings and their fixes
- `doc/models.rst`: the protocol model checks
- `doc/integration.rst`: the hand-off views of both revisions, pin order, supplies, clocks, port timing and what revision B changes for the top
- `doc/eco_flow.rst`: the layout of revision B, made by ECOs on the final base layout
- `doc/saumur_xbar_pins.csv`: the pin order, generated by `make views`
- `runs/`: the run table and the records of runs that decided something

## Known weaknesses

- The netlist has 124,408 cells against the requirements' 50,000 and the limits'
  planned 100,000 (within the 1.5 times that sign-off allows). The record of the
  first synthesis gives the causes.
- The routed layout has 205,854 cells, 83,047 of them added after synthesis
  (`runs/cells_route_5.rst`, made by `make cell-account`). Hold repair put in
  51,146 (62%), placement repair 19,574, port buffers 6,450, the clock trees
  3,368 and setup repair 2,397. The added cells take 6,489 um2 and 15% of the
  247 mW, by sign-off's power of each instance. Most hold cells sit on scan links between flip-flops under
  different clock gates (34,185), because the chains are stitched by place and
  not by clock gate, and the repairs' margins on estimated wires put in about
  23,800 that the final timing may not need. Stitching each gate's flip-flops
  together and repairing hold once on extracted wires would take out most of
  them. Neither has been tried.
- The macros are clocked 44.5 to 55.4 ps ahead of the register mean at SS but
  only 19.2 to 29.2 ps at FF, against the specification's 60 ps, and 5,322 of
  the 6,360 macro input pins sit behind a hold cell (route_5). The lower
  placement density that opened the ECO room moved the register trees, and the
  macro tree's trunk has no buffer left to take out. A longer lead would spare
  most of those cells, but the worst setup paths end at the macro inputs.
- Two mutants of the CU ingress survive. Both change the write flag of a buffer
  entry that holds a data beat, which nothing reads unless the entry is a control
  beat, so no test can catch them. 28 of 30 mutants and 20 of 20 control mutants
  are caught.
- The reorder buffer loses one release cycle each time one of two cases of
  out-of-order arrival occurs (specification, Reorder buffer). That can be every
  few lines when a port's reads come back out of release order, and no release
  rate is promised then.
- The message model is cut down to fit five minutes (see `doc/models.rst`), and
  its liveness is checked by invariants and a wait bound, not by a liveness
  property. The models were written alongside the RTL, not before it.
- Global routing leaves a few edges over the layer reserve (with free tracks),
  which detailed routing clears; the stage stops only on an edge with no free
  track.
- Hold at FF has 7.3 ps to spare (signoff_5). The flow's route stage times both corners in
  one session and reads input-port hold up to 11 ps better than sign-off, so
  the timing ECO stage times FF alone before fill.
- A whole sign-off run is long: the release runs took 6 hours 8 minutes
  (base, `signoff_6`) and 6 hours 33 minutes (revision B, `signoff_b_2`) on a
  15-core machine with nothing beside them, of which the two slow-corner
  constraint audits, which go port by port over the 6,455 ports, took 3 hours
  37 minutes to 4 hours 3 minutes. `make signoff`, which makes both, takes
  about 12 hours 30 minutes by those figures and has not been timed whole.
- A whole sign-off run took 7 hours 3 minutes in `signoff_5`, on the machine of
  that session, shared with other work; the slow-corner constraint audits, which go
  port by port over the 6,455 ports, took 4 hours 48 minutes of it. On the
  machine of `record_base_1` the same audits took 2 hours 10 minutes, and
  rebuilding both layouts from committed files 15 minutes; a whole run there has
  not been timed. At 3 sign-off threads or fewer the two audits run one after
  the other (`make signoff` uses 12).
- CI took 20 minutes on a clean clone of dbe4828 with an empty HOME, on the
  15-core machine of the release runs (11 minutes on a clean clone of 311f830,
  21.6 minutes on one of e2020ce, on earlier machines).
