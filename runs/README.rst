Runs
====

Each row is one run of the flow or of a stage that decided something. Slacks are
at SS (0.63 V, 100 C) with 5% derates, in ps. Overflow is the global router's
count of tracks over capacity. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth_1
     - 0ff6b18
     - synthesis
     - -149.5 (ideal clocks, fan-out wires)
     - -148,085
     - not timed
     - none
     - none
     - 22,379
     - `synth_1.rst`
   * - place_1
     - 0ff6b18
     - placement, global route as an estimate
     - +65.6 (placement), +24.9 (global route)
     - 0
     - not timed (no clock tree)
     - 182 tracks on 181 gcell edges
     - not routed
     - 27,996 (with taps)
     - `place_1.rst`
   * - place_2
     - see record
     - placement, global route as an estimate
     - -5.1 (placement), +31.3 (global route)
     - -5.1
     - not timed (no clock tree)
     - 286 tracks
     - not routed
     - 27,973 (with taps)
     - `place_2.rst`
   * - place_3
     - b7a56ac
     - placement, global route as an estimate
     - -7.6 (placement), +57.8 (global route)
     - -7.6
     - not timed (no clock tree)
     - 479 tracks
     - not routed
     - 27,941 (with taps)
     - `place_3.rst`
   * - route_1
     - 7d23dec
     - GDS
     - +23.4 (extracted by the flow)
     - 0
     - +4.6 at FF
     - 38 edges over the reserve, with free tracks
     - 12
     - 32,081 (cells), 48.0%
     - `route_1.rst`
   * - route_2
     - 36143e2
     - GDS
     - +26.6 (extracted by the flow)
     - 0
     - +6.3 at FF
     - 1 edge over the reserve, with free tracks
     - 0
     - 31,910 (cells), 47.9%
     - `route_2.rst`
   * - route_3
     - 00629f2
     - GDS, whole sign-off
     - +29.9 (extracted by the flow)
     - 0
     - +6.2 at FF
     - 2 edges over the reserve, with free tracks
     - 0
     - 31,919 (cells), 47.9%
     - `route_3.rst`, `signoff_1.rst`
   * - signoff_1
     - 00629f2
     - whole sign-off, stopped before its last checks
     - setup met at every corner
     - 0
     - -50 at SS, -39 at FF (input ports, missing parasitics)
     - as route_3
     - not reported
     - as route_3
     - `signoff_1.rst`
   * - signoff_2
     - 98872b2
     - whole sign-off, stopped before its last checks
     - setup met at every corner
     - 0
     - -5.2 at FF (88 input-port endpoints)
     - as route_3
     - 0 beyond stock rules (305 windows)
     - 31,919 (cells), 47.9%
     - `signoff_2.rst`
   * - route_4
     - b8db726
     - GDS, timing ECO stage
     - +43.4 (extracted by the flow)
     - 0
     - +7.7 at FF alone, +17.9 at SS
     - 2 edges over the reserve, with free tracks
     - 0
     - 32,440 (cells), 48.3%
     - `route_4.rst`
   * - signoff_3
     - b8db726
     - whole sign-off, both modes, SS, TT and FF
     - +53.6
     - 0
     - +7.4 at FF, +18.4 at SS
     - as route_4
     - 0 beyond stock rules (305 windows)
     - 32,440 (cells), 48.3%
     - `signoff_3.rst`
   * - route_5
     - 3fe3d4e
     - GDS, timing ECO stage
     - +26.9 (extracted by the flow)
     - 0
     - +7.5 at FF alone, +17.8 at SS
     - 1 edge over the reserve, with free tracks
     - 0
     - 32,413 (cells), 48.3%
     - `route_5.rst`
   * - signoff_4
     - 3fe3d4e (layout), 7ef78a1 (run)
     - whole sign-off, both modes, SS, TT and FF
     - +41.4
     - 0
     - +7.3 at FF, +18.6 at SS
     - as route_5
     - 0 beyond stock rules (305 windows); router's rules 0
     - 32,413 (cells), 48.3%
     - `signoff_4.rst`
   * - rev_b_1
     - b8b3aee, d51a437
     - ECO1 and ECO2 on route_5, fill and GDS of revision B
     - +9.5 (extracted by the flow)
     - 0
     - +7.5 at FF alone, +17.2 at SS
     - 393 edges over the reserve, with free tracks
     - 0
     - 32,499 (cells), 48.3%
     - `rev_b_1.rst`
   * - cells_route_5
     - 40ab26f
     - account of the cells of route_5 by class
     - as route_5
     - as route_5
     - as route_5
     - as route_5
     - as route_5
     - 6,489 of 32,413 added after synthesis
     - `cells_route_5.rst`
   * - bench_b_1
     - 9e302ff
     - revision B's bench, coverage and mutants in sign-off
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - `bench_b_1.rst`
   * - signoff_b_1
     - a9f47c9 (layout by the flow of eb9b48d)
     - revision B: equiv, frozen, slack, electrical, corners
     - +27.2
     - 0
     - +7.3 at FF, +18.1 at SS
     - as rev_b_1
     - not run
     - 32,499 (cells), 48.3%
     - `signoff_b_1.rst`
   * - signoff_5
     - 3fe3d4e (layout), 40ab26f (run)
     - whole sign-off with the audits, both modes, SS, TT and FF
     - +41.4
     - 0
     - +7.3 at FF, +18.6 at SS
     - as route_5
     - 0 beyond stock rules (305 windows); router's rules 0
     - 32,413 (cells), 48.3%
     - `signoff_5.rst`
   * - record_base_1
     - 3fe3d4e (layout, rebuilt), 49159b2 (run)
     - the base's constraint audits with ``--record``, both modes at SS
     - not judged
     - not judged
     - not judged
     - as route_5
     - not run
     - as route_5
     - `record_base_1.rst`
   * - record_b_1
     - 49159b2 (layout rebuilt and runs)
     - revision B: every check in five ``--only`` runs, its figures recorded
     - +27.2
     - 0
     - +7.3 at FF, +18.1 at SS
     - as rev_b_1
     - 0 beyond stock rules (305 windows); router's rules 0
     - 32,499 (cells), 48.3%
     - `record_b_1.rst`
   * - eco1_1
     - 311f830 (layout rebuilt and run)
     - the layout with the first change alone, logic and timing checks with the audits, both modes, SS, TT and FF
     - +26.3
     - 0
     - +7.3 at FF, +17.9 at SS
     - as rev_b_1 after ECO1
     - not run
     - not judged
     - `eco1_1.rst`
   * - signoff_6
     - 57fb9c5 (layout rebuilt and run)
     - whole sign-off with ``--release``, both modes, SS, TT and FF: SIGNOFF PASS
     - +41.4
     - 0
     - +7.3 at FF, +18.6 at SS
     - as route_5
     - 0 beyond stock rules (305 windows); router's rules 0
     - 32,413 (cells), 48.3%
     - `signoff_6.rst`
   * - signoff_b_2
     - eb19213 (layouts rebuilt and run)
     - revision B: whole sign-off with ``--release``, both modes, SS, TT and FF: SIGNOFF PASS
     - +27.2
     - 0
     - +7.3 at FF, +18.1 at SS
     - as rev_b_1
     - 0 beyond stock rules (305 windows); router's rules 0
     - 32,499 (cells), 48.3%
     - `signoff_b_2.rst`
   * - route_6
     - d940762
     - GDS of the base with the register port reset mend and derated macro checks, after two tries
     - +5.2 (extracted by the flow)
     - 0
     - +8.0 at FF alone, +23.4 at SS
     - 3 edges over the reserve, with free tracks
     - 0
     - 32,076 (cells), 48.0%
     - `route_6.rst`
   * - rev_b_2
     - d940762
     - ECO1 and ECO2 on route_6, fill and GDS of revision B
     - +0.1 (extracted by the flow)
     - 0
     - +7.7 at FF alone, +23.3 at SS
     - 227 edges over the reserve after ECO1, with free tracks
     - 0
     - 32,145 (cells), 48.1%
     - `rev_b_2.rst`
   * - record_base_2
     - 61d6838 (layout of d940762)
     - every sign-off check on route_6, in four runs, with the figures recorded
     - +7.4
     - 0
     - +7.7 at FF, +22.7 at SS
     - as route_6
     - 0 beyond stock rules (305 windows); router's rules 0
     - 32,076 (cells), 48.0%
     - `record_base_2.rst`
   * - record_b_2
     - 61d6838 (layout of d940762)
     - every sign-off check on rev_b_2, in three runs, with the figures recorded
     - +7.1
     - 0
     - +7.7 at FF, +22.6 at SS
     - as rev_b_2
     - 0 beyond stock rules (305 windows); router's rules 0
     - 32,145 (cells), 48.1%
     - `record_b_2.rst`
   * - signoff_7
     - f16dc2d (layout of d940762, rebuilt, and run)
     - whole sign-off of the base with ``--release``, both modes, SS, TT and FF: SIGNOFF PASS
     - +7.4
     - 0
     - +7.7 at FF (the run's hold figure; SS not read)
     - as route_6
     - 0 beyond stock rules (305 windows); router's rules 0
     - 32,076 (cells), 48.0%
     - `signoff_7.rst`
   * - signoff_b_3
     - 12380a4 (layout of d940762, built, and run)
     - whole sign-off of revision B with ``--release``, both modes, SS, TT and FF: SIGNOFF PASS
     - +7.1
     - 0
     - +7.7 at FF (the run's hold figure; SS not read)
     - as rev_b_2
     - 0 beyond stock rules (305 windows); router's rules 0
     - 32,145 (cells), 48.1%
     - `signoff_b_3.rst`
