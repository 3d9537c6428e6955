# Saumur-XBAR

Saumur-XBAR is the L1-to-L2 crossbar slice of a training GPU. It links the vector
L1 caches of eight compute units to the four L2 channels of a shader engine, with
one arbitrated request channel and one broadcast response bus per L2 channel,
256-bit beats, in-order read responses through per-port reorder buffers, and a
register port on its own 100 MHz clock. It is implemented flat in ASAP7 at
1.0 GHz with 24 `fakeram7_64x256` macros.

<img src="runs/route_6/layout.png" alt="routed layout of the base" width="300">

The block ships in two revisions: the base `saumur_xbar`, and revision B
`saumur_xbar_b`, which carries the two functional changes after netlist freeze,
made by ECOs on the base's final layout. Every sign-off check has passed on the
layouts of both revisions as this commit builds them, in runs of a few checks
each. Both revisions are signed off: the whole sign-off runs with `--release`
gave SIGNOFF PASS on the base (`signoff_7`, at `f16dc2d`) and on revision B
(`signoff_b_3`, at `12380a4`).

## Release state

| revision | layout | sign-off checks | whole run with `--release` |
|---|---|---|---|
| base `saumur_xbar` | `route_6` | all passed in parts, `record_base_2` (`runs/record_base_2.rst`) | SIGNOFF PASS, `signoff_7` at `f16dc2d` (`runs/signoff_7.rst`) |
| revision B `saumur_xbar_b` | `rev_b_2` (ECOs on `route_6`) | all passed in parts, `record_b_2` (`runs/record_b_2.rst`) | SIGNOFF PASS, `signoff_b_3` at `12380a4` (`runs/signoff_b_3.rst`) |

Both layouts are built from the inputs of commit `d940762`, which the later
commits leave unchanged. The runs in parts were made at `61d6838`, the release
runs at `f16dc2d` (base) and `12380a4` (revision B). Release 1.1 is the
layouts of `route_6` and `rev_b_2` as commit `12380a4` builds them, signed off
by `signoff_7` and `signoff_b_3`. It supersedes release 1.0, at commit
`8b68076` (the layouts of `route_5` and `rev_b_1`, signed off by `signoff_6`
and `signoff_b_2`), whose RTL lacks the mend of the register port reset and
whose constraints timed the macros' setup and hold checks without their
derate.
No ECO script or patch went out of use: revision B is made by the same two
patches and ECO stages, now on the layout of `route_6`.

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
release runs). On a 15-core, 47 GB machine with nothing beside it, a whole run
of one revision took 6 hours 32 minutes for the base (`signoff_7`) and
6 hours 27 minutes for revision B (`signoff_b_3`) in release 1.1, so
`make signoff` takes about 13 hours there. It has not been timed as one command. Two whole runs cannot
share that machine: the sign-off process holds 14 to 18 GB and each constraint
audit 4.4 to 5.3 GB.

## Targets and results

Sign-off figures come from the runs `record_base_2` and `record_b_2` at
`61d6838`, which the release runs `signoff_7` (base, at `f16dc2d`) and
`signoff_b_3` (revision B, at `12380a4`) repeated figure for figure, flow
figures from the layouts `route_6` and `rev_b_2`. Slacks marked
"flow" are the flow's own extraction; the others are sign-off's.

| target | specification | base (`route_6`, `record_base_2`) | revision B (`rev_b_2`, `record_b_2`) |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | met at every corner in both modes: +7.4 ps at SS; +5.2 ps (flow) | met at every corner in both modes: +7.1 ps at SS; +0.1 ps (flow) |
| hold at FF and SS | >= 0 | +7.7 ps at FF, +22.7 ps at SS | +7.7 ps at FF, +22.6 ps at SS |
| macro setup and hold | 50 ps with a 10% derate on the typical-only view | 55 ps timed at every macro input, in both SDCs | the same |
| register port clock | 100 MHz, asynchronous | crossings pass in both modes, with the register port's reset crossing listed | the same |
| modes | func, shift (16 chains at 100 MHz) | setup and hold pass in both at SS, TT and FF; 16 chains of 3,109 or 3,110 flip-flops; shift simulation of the routed netlist passes | the same; 16 chains of 3,111 or 3,112; shift simulation passes |
| uncertainty | 30 ps setup, 8 ps hold | in both SDCs; sdc, constrained and exceptions pass | the same SDCs; sdc, constrained and exceptions pass |
| port budgets | CU 500 ps, L2 400 ps, register port 4 ns | in both SDCs, counted from the mean clock arrival; sdc, constrained and exceptions pass | the same |
| utilization, near-square outline | 48% | 48.0% routed, core 381.24 um square | 48.1% on the same outline |
| ECO room beside arbiters, slot tables, registers | densest 10 um bin below 65% | 61%, 62%, 54% after placement | both changes placed in it; 41 base cells resized, 4 moved (goal: at most 4,117 moved) |
| pin sides, routing layers | CU 0-3 west, 4-7 east, L2 south, rest north; up to M7 | floorplan check passes; no net above M7 | the same pins; the pin-order check passes; no net above M7 |
| port-register clock skew | within 50 ps of the mean arrival | 26.5 ps at SS, 22.5 ps at TT, 20.5 ps at FF; 24.9 ps at SS (clock report) | 26.6 ps at SS, 22.6 ps at TT, 20.7 ps at FF; 24.8 ps at SS (clock report) |
| clock-pin slew | at most 60 ps at TT | 27.8 ps (sign-off), 28.8 ps (clock report) | 34.0 ps (sign-off), 35.8 ps (clock report) |
| SLVT share | at most 32% of cells | 0% (LVT only) | 0% |
| static IR drop at TT | within 3% per rail, 4 mW a macro | 1.28% on VDD, 1.09% on VSS, 247.2 mW (macro power from Liberty, an estimate), supplies ideal at the M9 straps | 1.28% on VDD, 1.09% on VSS, 247.0 mW |
| DRC, LVS | no rule beyond a stock block's | drc passes on 305 of 1,521 windows, lvs passes (metal traced to every pin); the router's rules, opens and shorts pass with 0 violations | the same, on revision B's GDS |
| request throughput, every L2 port | >= 990 beats per 1,000 cycles | 1000 (bench `workload`) | 1000 |
| response throughput, every L2 port | >= 990 beats per 1,000 cycles | 999 (bench `workload`) | 1000 |
| zero-load latency, request | <= 7 cycles | 6 (read 4, write 6; bench `latency`) | 6 |
| zero-load latency, response | <= 7 cycles | 4 (bench `latency`) | 4 |
| planned size | about 50,000 cells in the requirements, 100,000 in the limits | 124,391 cells at synthesis (sign-off's count), 203,587 placed | 124,921 at synthesis, 204,309 placed |
| die area | at most 148,657 um2 (locked goal) | 148,656.5 um2 | 148,656.5 um2 |

## Status

Closed: the specification, interface and design review table; the full RTL,
with the register port reset mended; the testbench (twelve runs, with coverage
and mutants), whose register port reset runs fail without the mend; the
protocol and pipeline models; constraints for both modes, with the macros'
checks derated; synthesis; floorplan, power grid, sixteen scan chains,
placement, clock trees, routing, the timing ECO stage, fill and GDS of the base
(`runs/route_6.rst`); the outline, fixed at a 381.24 um core (die 385.56 um
square, 148,657 um2) for 48%, now a locked goal; revision B's two ECOs on that
layout (`runs/rev_b_2.rst`, `doc/eco_flow.rst`), with no clock tree, pin,
outline or power grid change; the proofs of the final netlists against their
RTL (`make equiv-eco1`, `make equiv-b`, and the base's final netlist by the
same job); the project's own checks (scan shift, four-state reset, design
figures, clock report, pin order), each seen to fail on a planted fault in the
sign-off's fault list; every sign-off check on both layouts, in parts, with the
recorded figures renewed (`record_base_2`, `record_b_2`); the whole sign-off
runs with `--release` of both revisions, SIGNOFF PASS (`signoff_7`,
`signoff_b_3`); the hand-off views of
both revisions; the account of the cells added after synthesis
(`runs/cells_route_6.rst`).

Revision B's RTL is the RTL with two patches in `eco/` (read-before-write
priority with a loss count per CU port, and the unexpected-response flags at
register 0x01), reviewed as a plan change (`doc/design_review.rst`). The
testbench and reference model take `+revision=b`.

Open: nothing. The pending lists are empty.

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

- The netlist has 124,391 cells (sign-off's count) against the requirements'
  50,000 and the limits' planned 100,000 (within the 1.5 times that sign-off
  allows). The record of the first synthesis gives the causes.
- The routed layout of the base has 203,587 cells, 80,847 of them added after
  synthesis (`runs/cells_route_6.rst`, made by `make cell-account`). Hold
  repair put in 47,855 (59%), placement repair 19,634, port buffers 6,449, the
  clock trees 3,309 and setup repair 3,439. The added cells take 6,193 um2 and
  15% of the 247.2 mW, by sign-off's power of each instance. Most hold cells sit
  on scan links between flip-flops under different clock gates (33,802),
  because the chains are stitched by place and not by clock gate, and about
  26,300 of the hold cells may not be needed by the final timing. Stitching
  each gate's flip-flops together and repairing hold once on extracted wires
  would take out most of them. Neither has been tried.
- The macros are clocked 57.3 to 69.8 ps ahead of the register mean at SS, but
  only 31.7 to 40.0 ps at FF, against the specification's 60 ps, because the
  lead is set at SS. 2,845 of the 6,360 macro input pins sit behind a hold cell.
- Setup at SS has 7.4 ps to spare on the base (`record_base_2`) and
  7.1 ps on revision B (`record_b_2`). The base's worst path runs from
  `cu2_rsp_ready`, at its 500 ps budget, to the enable of a reorder buffer's
  output clock gate, which is clocked from high in the tree.
- Hold at FF has 7.7 ps to spare on the base and 7.7 ps on revision B. The
  flow's route stage times both corners in one session and reads input-port
  hold up to 11 ps better than sign-off, so the timing ECO stage times FF alone
  before fill.
- Two mutants of the CU ingress can survive. Both change the write flag of a buffer
  entry that holds a data beat, which nothing reads unless the entry is a control
  beat, so no test can catch them. 29 of 30 mutants and 20 of 20 control
  mutants are caught on the base (`record_base_2`), whose draw held only one
  of the two.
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
- A whole sign-off run is long: the release runs of release 1.1 took 6 hours
  32 minutes (base, `signoff_7`) and 6 hours 27 minutes (revision B,
  `signoff_b_3`), on a 15-core machine with nothing beside them, of which the two slow-corner
  constraint audits, which go port by port over the 6,455 ports, took
  3 hours 54 minutes to 4 hours 5 minutes. On a machine of the same
  kind the audits of `record_base_2` and `record_b_2`, both runs side by side,
  took 2 hours 12 minutes. `make signoff`, which makes both whole runs, has not
  been timed whole. At 3 sign-off threads or fewer the two audits of a run go
  one after the other (`make signoff` uses 12).
- CI took 25 minutes on a clean clone of 79987bd with an empty HOME, on the
  15-core machine of the release runs, with nothing beside it.
