Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at the slow corner in functional mode, with estimated
parasitics and ideal clocks unless the row says otherwise; hold is at the fast
corner on the same terms. Overflow and DRC columns stay empty until a level is
routed. Area is standard-cell area from synthesis unless stated.

=====================  ========  ==========  ============  =========  ========  =========  =========  ==============================
Run                    Commit    Level       Stage         WNS (ns)   TNS (ns)  Hold (ns)  Overflow   Area and cells
=====================  ========  ==========  ============  =========  ========  =========  =========  ==============================
engine-size            3a2491a   wcc_engine  synthesis                                                datapath 30,003 / 32,180 /
                                                                                                      34,245 cells at FFT_WIDTH
                                                                                                      16 / 18 / 20
engine-place-1         3a2491a   wcc_engine  placement     -2.425     -111.6    -0.464                593,736 um2, 37,121 cells
engine-place-2         ad46025   wcc_engine  placement     -1.818     -54.58    -0.141                624,320 um2, 37,121 cells
engine-place-3         4d652d7   wcc_engine  placement     -0.035     -0.099    -0.040                648,000 um2, 39,828 cells
top-place-1            4d652d7   wcc         global place                                             477,250 um2, 23,030 cells;
                                                                                                      detailed placement unfinished
engine-place-4         2be2ce2   wcc_engine  placement     -0.212     -1.140    -0.445                800,502 um2 placed, 39,569
                                                                                                      cells, 5,929 flip-flops
top-place-2            2be2ce2   wcc         placement     -0.065     -0.341    -0.168                661,385 um2 placed, 23,684
                                                                                                      cells, 5,876 flip-flops
engine-signoff-1       5d6cb6a   wcc_engine  routed,       -2.780     -45.67    +0.054     0          850,135 um2 placed, 52,800
                                             sign-off                                                 cells; extracted, every corner
engine-gatesim-2       9202658   wcc_engine  gate level                                               QUAD reset fix, sign-off
                                                                                                      gatesim only
top-cts-1              9202658   wcc         clock tree    -0.026               -0.343                RTL of 2be2ce2; hold in flow
                                                                                                      mode, one scan input left
top-grt-0              9202658   wcc         global route                                  not conv.  adjustments 0.65 / 0.5;
                                                                                                      stopped in extra iteration 28
top-grt-1              9202658   wcc         global route                                  7,507      adjustments 0.3 / 0.25; two
                                                                                                      iterations, congestion allowed
bus-registers-1        9202658   flat        clock tree                                               2 cycles each way, all
                                                                                                      engines; top at its clock tree
flat-cts-1             9202658   flat        clock tree    -2.275     -232.9    -0.230                top wires estimated, engines
                                                                                                      extracted; shift slow -4.565
idle-place-1           00def84   flat        placement                                                idle 1.2% of workload; placed
                                                                                                      netlists, estimated wires
engine-signoff-2       5d6cb6a   wcc_engine  routed,       -2.780     -45.67    +0.054     0          same database, --record;
                                             sign-off                                                 gatesim bench built before the
                                                                                                      QUAD fix
top-place-3            9202658   wcc         placement     -4.235     -44.77                          blend lane 1 product cells
                                                                                                      about 1 mm apart
top-cts-2              9202658   wcc         clock tree    -4.345     -848.3    -1.181                top 4.043 ns against 4.047 for
                                                                                                      the engines; 6,068 hold
                                                                                                      buffers
flat-cts-2             9202658   flat        clock tree    -5.744     -6413     -0.956                top wires estimated; shift
                                                                                                      slow -5.500
idle-cts-1             9202658   flat        clock tree                                               idle 3.0% of workload (10.67
                                                                                                      against 356.3 mW)
top-place-4            619c091   wcc         placement     -0.043                                     flat SRAMs in facing pairs;
                                                                                                      tree +0.001 ns
top-grt-2              619c091   wcc         global route                                  7,250      three-iteration probe; full
                                                                                                      run stopped
top-grt-4              e060bdb   wcc         global route  -3.107                          0          SRAMs face the band, 60 um
                                                                                                      pin channel; repair stopped
top-grt-6              42cf89c   wcc         global route  -1.465               -0.113     0          captures fixed by their pins;
                                                                                                      after repair and antennas
top-route-1            42cf89c   wcc         routed                                        0 DRC      detailed route with three
                                                                                                      antenna rounds; GDS at 1e5c322
engine-signoff-3       1e5c322   wcc_engine  routed,       +0.028     -0.0016   +0.042     0          shift recovery -1.173; 39,718
                                             sign-off                                                 cells; clean clone, not recorded
engine-signoff-4       589f214   wcc_engine  routed,       -0.202     -1.634    +0.022     0          855,608 um2 placed; test paths
                                             sign-off                                                 repaired, --record
top-grt-7              7bdb889   wcc         global route  -7.312               -0.069     0          engine-signoff-4 views; -0.339
                                                                                                      without the bit 14 write net
top-signoff-2          7bdb889   wcc         routed,       -1.131               +0.017     0 DRC      six checks only; port skew
                                             sign-off                                                 0.234 ns, 114 slew misses
engine-signoff-5       eefd731   wcc_engine  routed,       +0.191     0         +0.088     0          sign-off wire scaling in the
                                             sign-off                                                 flow; 53,802 cells; --record
top-grt-8              eefd731   wcc         global route  -0.184     -0.184    -0.002     0          engine-signoff-5 views; port
                                                                                                      buffers, edge diodes, resize
top-signoff-3          eefd731   wcc         routed,       -0.225     -0.691    +0.016     305 DRC    full run, --record; 132 slew,
                                             sign-off                                                 30 cap misses, 6 antenna nets
own-checks-2           eefd731   flat        routed                                                   flat func -0.395, shift -1.079;
                                                                                                      bus 2 cycles; idle 2.7%
top-grt-9              c9404d6   wcc         global route  -0.176     -0.176    +0.054     0          rows trimmed at the SRAMs; no
                                                                                                      slew or cap miss; detailed
                                                                                                      route stalled after antennas
top-signoff-4          6daf238   wcc         routed,       -0.193     -0.499    +0.088     1 DRC      trial: no antenna rounds; 43
                                             sign-off                                                 slew, 32 cap, 79 antenna nets;
                                                                                                      flat shift +0.600, not recorded
clean-signoff-1        5a1a961   wcc_engine  routed,       +0.191     0         +0.088     0          make -k signoff on a clean
                                             sign-off                                                 clone; top stopped at the stall
top-grt-10             15a8c3d   wcc         global route  -0.141               +0.050     0          Metal5/TopMetal1 cap fitted;
                                                                                                      sizing after last antennas
top-signoff-5          15a8c3d   wcc         routed,       +0.081     0         +0.092     0          antenna rounds keep guides:
                                             sign-off                                                 263, 24, 2, 2 nets; stale
                                                                                                      pending rows, recorded
top-signoff-6          15a8c3d   wcc         routed,       +0.081     0         +0.092     0          same database; OPEN: 9 slew,
                                             sign-off                                                 5 cap, 2 antenna nets
own-checks-3           15a8c3d   flat        routed        +0.016               -0.001                flat shift +1.112; bus 2
                                                                                                      cycles; idle 2.85%
clean-signoff-2        513483c   both        routed,                                                  make signoff on a clean
                                             sign-off                                                 clone, 142 min; top lacked
                                                                                                      the engine's typical view
top-eco-1              7345377   wcc         change stage                                  0          top-grt-10 routes: 5 resized,
                                                                                                      1 buffer, 34 delay cells
top-signoff-7          7345377   wcc         routed,       +0.081     0         +0.092     0          electrical, antenna clean;
                                             sign-off                                                 stale pending rows; flat
                                                                                                      shift hold -0.030
top-eco-2              d6002a1   wcc         change stage                                  0          flow mode: 6 resized, 1
                                                                                                      buffer, 38 delay cells
top-signoff-8          d6002a1   wcc         routed,       +0.081     0         +0.092     0          OPEN: levels only; frozen
                                             sign-off                                                 passes; recorded
own-checks-4           d6002a1   flat        routed        +0.016               +0.060                flat shift +1.112/+0.060;
                                                                                                      bus 2 cycles; idle 2.85%
clean-signoff-3        d6002a1   both        routed,       +0.081     0         +0.092     0          make signoff on a clean
                                             sign-off                                                 clone, 182 min; top as
                                                                                                      top-signoff-8; stale rows
views-1                0e9a845   both        routed                                                   hand-off views of top-eco-2
                                                                                                      and engine-signoff-5; flat
                                                                                                      figures equal within 1 ps
engine-rtl-1           41e1cee   wcc_engine  scan                                                     rtl check alone: 133
                                                                                                      registers unproved, as in
                                                                                                      engine-signoff-5
engine-rtl-2           bee0fcf   wcc_engine  scan                                                     every register kept: rtl
                                                                                                      passes; 5,945 flip-flops
mutants-1              0a34289   both        function                                                 survivors traced, none
                                                                                                      killed; scores unchanged
top-grt-11             trial     wcc         global route                                  1          52.0%, column gaps 20 and
                                                                                                      13 um, band keep-out 30 um
top-grt-12             trial     wcc         global route  -8.1                            0          52.2%, column gap 28.2 um;
                                                                                                      repair stopped (GRT-0229)
top-grt-13             ed521b9   wcc         global route  -0.076               +0.090     0          50.7%, chosen floorplan;
                                                                                                      netlist of top-grt-10
top-grt-14             trial     wcc         placement                                                52.2%, pin channel rows
                                                                                                      halved; DPL-0036
engine-signoff-6       ea010c8   wcc_engine  routed,       +0.381     0         +0.057     0          one buffer at 325.1 fF
                                             sign-off                                                 (electrical); change stage
                                                                                                      turned on
engine-signoff-7       1e8b332   wcc_engine  routed,       +0.381     0         +0.057     0          SIGNOFF PASS, --record;
                                             sign-off                                                 53,138 cells, 61.5 mW
top-signoff-9          957afa5   wcc         routed,                            -0.093     0          stopped: shift hold at
                                             sign-off                                                 scan_in[0] to u_engine0
top-signoff-10         1ae4517   wcc         routed,                                       0          stopped: input delay cells
                                             sign-off                                                 at 366 fF, 2.68 ns slew
top-signoff-11         abddc13   wcc         routed,       +0.111     0         +0.086     0          SIGNOFF PASS, --record;
                                             sign-off                                                 41,951 cells, 282.1 mW
clean-signoff-4        d0051ac   both        routed,       +0.111     0         +0.086     0          make signoff on a clean
                                             sign-off                                                 clone; databases equal to
                                                                                                      engine-signoff-7, top-
                                                                                                      signoff-11; flat +0.009 /
                                                                                                      +0.054; idle 2.85%
antenna-probe-2        d0051ac   wcc         routed                                                   deck without diode credit
                                                                                                      on clean-signoff-4's GDS:
                                                                                                      8 gate polygons, worst 209.2
clean-release-1        384dc72   both        routed,       +0.111     0         +0.086     0          v1.0: make signoff on a clean
                                             sign-off                                                 clone, 172 min; --release
                                                                                                      SIGNOFF PASS at both levels;
                                                                                                      databases equal to clean-
                                                                                                      signoff-4
antenna-probe-3        384dc72   wcc         routed                                                   deck without diode credit
                                                                                                      on clean-release-1's GDS: the
                                                                                                      32 markers of antenna-probe-2
margins-1              d636989   both        routed                                                   clean-release-1's databases:
                                                                                                      top 2.493 ns, 95.4%; engine
                                                                                                      1.790 ns, 96.9%; FAIL
margins-2              dc553cb   both        routed                                                   clean-release-1's flat and
                                                                                                      sign-off figures: flat func
                                                                                                      setup +0.009 under +0.10;
                                                                                                      FAIL
top-grt-15             09ab89a   wcc         global route  -0.088     -0.215    +0.052     0          dispatcher select copies,
                                                                                                      route margins 25%, setup
                                                                                                      margin 0.1; engine-signoff-7
                                                                                                      views; placed port-register
                                                                                                      paths +1.147 (was -0.022)
engine-grt-1           09ab89a   wcc_engine  global route  -0.167     -0.167    +0.031     0          route margins 25%, setup
                                                                                                      margin 0.1 (release 1.0:
                                                                                                      -0.261 / -2.052 / +0.021)
engine-eco-1           09ab89a   wcc_engine  change stage                                             release 1.0's routes: 18
                                                                                                      resized, 5 SRAM pins with no
                                                                                                      row near; 0 antenna nets
mutants-2              ae81d45   wcc_engine  function                                                 engine bench at its ports:
                                                                                                      engine draw 28 of 30 and 18
                                                                                                      of 20; 10 and 31 killed
engine-ndr-1           e61dfaa   wcc_engine  routed,       +0.392     0         +0.029     0          SRAM A read data at 3x
                                             sign-off                                                 spacing: worst SRAM pin 37.7
                                                                                                      of 64 fF (was 62.0); margins
                                                                                                      1.724 ns, 77.0%; sign-off
                                                                                                      FAIL: 9 upsized captures
                                                                                                      overlapped (placement, DRC,
                                                                                                      LVS short)
engine-ndr-2           bcf884b   wcc_engine  change stage                                             engine-ndr-1's routes, resized
                                                                                                      captures legalized: placement,
                                                                                                      antenna, frozen, LVS and DRC
                                                                                                      pass; margins 1.724 ns, 80.4%
                                                                                                      (a capture at 241.1 fF)
clean-release-2        bcf884b   both        routed,       +0.392     0         +0.027     0          make signoff on a clean clone
                                             engine only                                              with the lock beside it:
                                                                                                      engine SIGNOFF PASS, lock
                                                                                                      judged; top stopped in
                                                                                                      global route (GRT-0232)
engine-eco-2           0082c3a   wcc_engine  change stage                                             second pass of the change stage
                                                                                                      by hand on the first pass of
                                                                                                      bcf884b's flow (= clean-release-
                                                                                                      2): 3 captures upsized; worst
                                                                                                      load 80.4% -> 74.6% (flow's
                                                                                                      extraction)
top-grt-16             0082c3a   wcc         global route                                             SRAM input drivers fixed beside
                                                                                                      their pins: first route 16 extra
                                                                                                      iterations, 3,879,057 um (was 43,
                                                                                                      4,226,256), round 1 from -1.200
                                                                                                      (was -89.2); stopped on DPL-0033,
                                                                                                      upsized fixed captures over fixed
                                                                                                      drivers (drivers fixed to the end,
                                                                                                      a form before this commit)
top-grt-17             0082c3a   wcc         global route  -0.062               +0.017     0          drivers fixed for global placement
                                                                                                      only: 3,892,312 um, rounds from
                                                                                                      -1.465, -0.303, -0.288; no inner
                                                                                                      SRAM driver in a pin channel (was
                                                                                                      13, 28, 6, 7)
engine-signoff-8       0082c3a   wcc_engine  routed,       +0.392     0         +0.027     0          engine-eco-2's database: SIGNOFF
                                             signed off                                               PASS, 31 checks, lock judged;
                                                                                                      margins 1.738 ns, 74.6%
top-route-17           0082c3a   wcc         route                                                    top-grt-17's routes: first
                                                                                                      detailed route clean; stopped in
                                                                                                      the first antenna round's route
                                                                                                      (DRT-0218 on two nets)
top-route-18           d139ce2   wcc         route                                                    top-grt-17's second session's
                                                                                                      routes (no sizing step): first
                                                                                                      detailed route clean; first
                                                                                                      antenna round 148 diodes on 79
                                                                                                      nets; route ends with 0
                                                                                                      violations, 1 antenna net; change
                                                                                                      stage stopped (DPL-0036)
top-eco-3              8e2ecc3   wcc         change stage                                             top-route-18's routes: legalized
                                                                                                      after freeing 2,034 neighbours;
                                                                                                      detailed route after the antenna
                                                                                                      reroute stalled (92 violations,
                                                                                                      one tile over half an hour),
                                                                                                      stopped; three runs up to 8e2ecc3
clean-release-3        3c0d649   both        clean build                                              lock beside: engine sign-off
                                                                                                      with --release: antenna FAIL
                                                                                                      (net5451, 231 of 200); stopped
                                                                                                      by hand in the top's clock tree
top-eco-4              3c0d649   wcc         change stage  -0.248               +0.015                flat, with engine-signoff-8's
                                                                                                      engine; 450 cells changed, 752
                                                                                                      nets, no antenna net; top's own
                                                                                                      sign-off setup -0.142 (stopped)
engine-eco-3           7f1ad2d   wcc_engine  change stage                       +0.080                engine-signoff-8's routes, hold
                                                                                                      repair: 12 cells; hold in the
                                                                                                      stage; every antenna net routed
                                                                                                      again (the rule before 6bf9260)
top-eco-5              7f1ad2d   wcc         change stage  +0.060               +0.015                flat; 25 cells sized (stage:
                                                                                                      -0.248 to +0.190), 11 hold cells;
                                                                                                      worst: m_axis_tready, +0.583 at
                                                                                                      the top; engine-signoff-8's engine
top-eco-6              7f1ad2d   wcc         change stage                                             every antenna net routed again
                                                                                                      above Metal2 (the rule before
                                                                                                      6bf9260): stalled on two write
                                                                                                      data nets (same 92 violations)
top-eco-7              2f88405   wcc         change stage  +0.193               +0.015                flat, engine-signoff-8's engine;
                                                                                                      30 cells sized, 11 hold cells,
                                                                                                      write data nets to diode rounds,
                                                                                                      no antenna net; with engine-eco-3's
                                                                                                      netlist: +0.193, hold +0.063
top-signoff-12         2f88405   wcc         routed,       +0.303               +0.101     0          top-eco-7's database, scratch
                                             sign-off                                                 folder: SIGNOFF FAIL, 27 passed
                                                                                                      (DRC, LVS, antenna, slack,
                                                                                                      electrical, frozen); size, equiv
                                                                                                      and gatesim missed synth.v, record
                                                                                                      differs from 1.0; 282.4 mW
margins-4              2f88405   both, flat  margins                                                  top-eco-7, engine-signoff-8: top
                                                                                                      1.725 ns, 74.3%; flat 1.738 ns,
                                                                                                      74.6%; setup margins pass, flat
                                                                                                      hold +0.015 fails (runs/margins_4)
engine-signoff-9       7f1ad2d   wcc_engine  routed,                                                  engine-eco-3's database, scratch
                                             sign-off                                                 folder, stopped: frozen clock tree
                                                                                                      failed (two leaf buffers moved one
                                                                                                      site); 16 other checks passed
engine-eco-4           cb5c0ac   wcc_engine  change stage                                             engine-eco-3's first pass; second
                                                                                                      pass stopped in the antenna
                                                                                                      reroute of tile_word[0][46]
                                                                                                      (router exception), twice
engine-eco-5           9762a8b   wcc_engine  change stage  +0.392               +0.093                engine-eco-3's first pass; second
                                                                                                      pass with long antenna nets left
                                                                                                      to diodes: no antenna net; sign-
                                                                                                      off antenna, frozen, electrical,
                                                                                                      slack, placement, routing pass
                                                                                                      (run alone; slack from sign-off)
top-eco-8              5d09b03   wcc         change stage  +0.193               +0.015                flat, engine-signoff-8's engine;
                                                                                                      top-route-18's routes: both
                                                                                                      passes ended (32 min, 6 threads),
                                                                                                      same figures as top-eco-7; clock
                                                                                                      slew 148 ps at a register on a
                                                                                                      trunk net of the collector's clock
clean-release-4        5d09b03   both        clean build   +0.392               +0.093     0          lock beside, --release: engine
                                                                                                      SIGNOFF PASS (31 checks, lock and
                                                                                                      record pass, 61.6 mW, IR 0.105%);
                                                                                                      engine figures from its sign-off;
                                                                                                      top: first route 64 iterations,
                                                                                                      1 short, 73 antenna nets; first
                                                                                                      antenna round at 10 violations
                                                                                                      after 53 iterations (07:47)
clean-signoff-5        e277827   both        clean build   +0.083     0         +0.092     0          RTL of 9dddfd6, lock beside:
                                                                                                      engine SIGNOFF PASS (30
                                                                                                      checks, --record); top: 19
                                                                                                      shorts over SRAMs 1 and 3
                                                                                                      after 64 iterations, then
                                                                                                      DRT-0218 in the first antenna
                                                                                                      round
engine-eco-chains-1    8cf9acb   wcc_engine  change        +0.139     0         +0.092     0          clean-signoff-5's routes,
                                             stage,                                                   chain step only: 403 buffers
                                             sign-off                                                 in 67 chains; SIGNOFF PASS, 30
                                                                                                      checks
engine-eco-chains-2    8cf9acb   wcc_engine  change        +0.216     0         +0.100     0          same routes, both steps: 2
                                             stage,                                                   slow drivers buffered too;
                                             sign-off                                                 SIGNOFF PASS, 30 checks, not
                                                                                                      recorded
bus-registers-5        9dddfd6   flat        placement                                                clean-signoff-5's placed
                                                                                                      netlists: 2 cycles each way,
                                                                                                      736 of 736 serve one engine, 8
                                                                                                      of 8 table rows
top-grt-18             fba07e6   wcc         global route  +0.033     0         -0.008     0          head's top flow on
                                                                                                      clean-signoff-5's engine: 142
                                                                                                      to 152 nets cross each inner
                                                                                                      SRAM (was 167 to 229);
                                                                                                      TopMetal1 demand 19,548 (was
                                                                                                      28,603)
top-route-19           fba07e6   wcc         routed                                        0 DRC      first detailed route clean
                                                                                                      after 7 iterations; antenna
                                                                                                      rounds 219, 16, 6 diodes, each
                                                                                                      ending at 0; 36 min
top-signoff-13         b739093   wcc         routed,       +0.357     0         +0.091     0 DRC      trial, scratch folder: 28
                                             sign-off                                                 passed incl. DRC, LVS; failed
                                                                                                      gatesim (assertion start
                                                                                                      value; 24 of 24 after
                                                                                                      b739093), levels (RTL file
                                                                                                      edited mid-run), record (1.0's
                                                                                                      row); flat func slow -0.085
                                                                                                      (engine paths)
clean-signoff-6        fba07e6   both        clean build   +0.216     0         +0.100     0          lock beside, --record; engine
                                                                                                      stages to global route kept
                                                                                                      from clean-signoff-5 by
                                                                                                      content stamps: engine SIGNOFF
                                                                                                      PASS, 30 checks; top
                                                                                                      unfinished
=====================  ========  ==========  ============  =========  ========  =========  =========  ==============================

Records:

- clean_signoff_5.rst: the head's RTL laid out again, the engine's global
  route that stalled and the change stage that left out the fillers, the
  top's route stage that stopped with shorts over the inner SRAMs, and the
  crossing count behind them.
- top_signoff_13.rst: the head's top flow on clean-signoff-5's engine, routed
  clean with the edge SRAMs' drivers in front of the inner SRAMs, its sign-off
  run, the gate-level assertion fix and flat timing.
- engine_eco_chains.rst: the engine's worst path through 24 series repair
  buffers, and the change stage that removes such chains and buffers slow
  one-size drivers, run on clean-signoff-5's routes.
- table_reset_1.rst: the TABLE write lost or half written against a core
  reset, the repair and the reset sweep that reads each entry back.
- rounding_1.rst: the rounding offset at each tile's first pixel, ties to even
  in the FFT, and the model check against the exact transform.
- mutants_3.rst: the mutant draws of both levels after those repairs.
- bus_layers_2.txt: the layers, lengths and repeaters of every tile bus on
  clean-release-1's routed databases, as given in Bus plan, section Buses.
- bus_layers_3.txt: the same on the databases of trial top-eco-7 and
  engine-signoff-8 (the head's flow, a development trial).
- margins_4.txt: margins-4's summary, the slew, capacitance and slack margins
  of trial top-eco-7 with engine-signoff-8's engine.
- margins_1.rst: the slew and capacitance margins of release 1.0 at the slow
  corner, both levels and flat.
- margins_2.rst: the setup and hold margins of release 1.0, flat and in each
  level's sign-off run.
- engine_rtl_1.rst: the registers that synthesis merged or narrowed, and the
  synthesis that keeps them.
- release_1.rst: release 1.0, its clean build and the release sign-off of
  each level.
- release_2.rst: the clean builds towards release 1.1, the engine's figures
  against release 1.0's, the top's failed global route and its cause, the top's
  change stage, and the setup and hold steps with their flat timing.
- dispatch_select_1.rst: the dispatcher's select copies, the path before and
  after, and the next path family.
- mutants_2.rst: the engine's testbench at its own ports, the survivors it
  kills and why the others survive.
- mutants_1.rst: why no test at the block's ports sees the surviving mutants,
  and the core reset run's TABLE write sweep.
- top_floorplan_3.rst: the outline at the die_area goal and the floorplans
  built to 52%.
- worst_paths_1.rst: the worst setup and hold paths of both levels and flat,
  by mode and corner.

- top_eco_1.rst: the change stage on the routed top, its sign-off and the own
  checks.
- top_route_10.rst: the top on the flow of 15a8c3d, from global route to its
  sign-off, the own checks and the clean build.
- top_route_9.rst: the top on the flow of c9404d6 to global route, the stalled
  detailed route and the clean build of the engine.
- top_floorplan_2.rst: the top's flat SRAM floorplan, judged at global route.
- engine_signoff_3.rst: the engine after the table, capture and port changes.
- top_signoff_1.rst: the first top sign-off run, stopped before drc and lvs,
  and the repair, eviction and clock changes it led to.
- engine_signoff_4.rst: the engine with its test paths repaired, recorded.
- engine_signoff_5.rst: the flow's wire estimates scaled as sign-off scales
  its extraction; the engine's setup, recovery and electrical checks pass.
- top_signoff_3.rst: the top rebuilt on the engine-signoff-5 views, its full
  sign-off run and the own checks on both routed levels.
- top_route_2.rst: the top rebuilt on the engine-signoff-4 views, clock tree,
  hold and the global route rounds.
- engine_size.rst: the choice of ``FFT_WIDTH``.
- engine_place_timing.rst: the engine's placed slack from -2.4 ns to -0.035 ns.
- top_place.rst: the top's placement, from a fence that never held to a
  placed top within 5% of the period.
- engine_signoff_0.rst: the first full sign-off run of a routed engine, on a
  scratch build, and what each failure led to.
- engine_equivalence.rst: timing-driven global placement changed the engine's
  logic, found by sign-off's equivalence check on intermediate databases.
- engine_signoff_1.rst: the full sign-off run of the routed engine.
- top_clock_route_0.rst: the top's clock structure and the global routes that
  did not converge.
- own_checks_1.rst: the bus register count, flat timing and idle power runs.
