# wcc: wavefront curvature corrector
# make ci        what CI runs on every landing
# make signoff   every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
JOBS ?= 4

include flow/Makefile

# the flat netlist's stage for the own scripts: place before routing, final once routed
FLAT_STAGE ?= final

.PHONY: ci clear-paths dispatch-equiv xcheck check-levels bus-registers flat-timing margins idle-power views views-check model-check cases bench-top bench-engine early-engine early-top signoff signoff-engine signoff-top scan-flush-engine scan-flush-top

model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py
	python3 model/gen_engine_cases.py

bench-top:
	signoff run signoff/wcc.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci_wcc_function

# coverage and mutants run the engine's own bench as well as the top's
bench-engine:
	signoff run signoff/wcc_engine.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci_wcc_engine_function

early-engine: build/wcc_engine/global_place.odb
	signoff run signoff/wcc_engine.toml --early build/wcc_engine/global_place.odb -j $(JOBS) --out build/signoff/ci_wcc_engine_early

early-top: build/wcc/synth.v
	signoff run signoff/wcc.toml --early build/wcc/synth.v -j $(JOBS) --out build/signoff/ci_wcc_early

# scan flush through every chain of a placed netlist, and once through a cut chain, which must fail
build/%/place.v: build/%/place.odb flow/netlist.tcl
	LEVEL=$* STAGE=place $(OPENROAD) flow/netlist.tcl > build/$*/netlist.log 2>&1

scan-flush-engine: build/wcc_engine/place.v
	@mkdir -p build/flush
	python3 scripts/scan_flush.py --top wcc_engine --netlist $< --out build/flush/wcc_engine --threads $(JOBS)
	@if python3 scripts/scan_flush.py --top wcc_engine --netlist $< --out build/flush/wcc_engine_cut --cut 3 --threads $(JOBS) > build/flush/wcc_engine_cut.log 2>&1; then \
	  echo "scan flush passed a cut chain"; exit 1; fi
	@grep -Eq '^ +3 +clk .*FAIL' build/flush/wcc_engine_cut.log && grep -q 'SCAN FLUSH FAIL' build/flush/wcc_engine_cut.log || \
	  { echo "scan flush failed on the cut chain for another reason"; tail -5 build/flush/wcc_engine_cut.log; exit 1; }
	@echo "scan flush fails on cut chain 3, as it must"

scan-flush-top: build/wcc/place.v build/wcc_engine/place.v
	python3 scripts/scan_flush.py --top wcc --netlist build/wcc/place.v --block wcc_engine=build/wcc_engine/place.v --out build/flush/wcc --threads $(JOBS)

# every level from a clean checkout to GDS, the sign-off command and the own scripts
# each part runs whatever the others gave, and the target fails at the end if any part failed
# SIGNOFF_FLAGS=--release applies the release bars in the same runs
SIGNOFF_FLAGS ?=
signoff-engine: build/wcc_engine/final.gds build/wcc_engine/final_slow.spef build/wcc_engine/final_fast.spef
	@mkdir -p build/flush
	@status=0; \
	python3 scripts/scan_flush.py --top wcc_engine --netlist build/wcc_engine/final.v --out build/flush/wcc_engine_final --threads $(JOBS) || status=1; \
	$(MAKE) --no-print-directory clear-paths || { echo "clear-paths failed"; status=1; }; \
	signoff run signoff/wcc_engine.toml $(SIGNOFF_FLAGS) -j $(JOBS) --out build/signoff/wcc_engine || status=1; \
	exit $$status

signoff-top: build/wcc/final.gds build/wcc_engine/wcc_engine_typ.lib signoff-engine
	@status=0; \
	for check in dispatch-equiv bus-registers flat-timing idle-power check-levels views views-check; do $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; done; \
	python3 scripts/scan_flush.py --top wcc --netlist build/wcc/final.v --block wcc_engine=build/wcc_engine/final.v --out build/flush/wcc_final --threads $(JOBS) || status=1; \
	signoff run signoff/wcc.toml $(SIGNOFF_FLAGS) -j $(JOBS) --out build/signoff/wcc || status=1; \
	$(MAKE) --no-print-directory margins || { echo "margins failed"; status=1; }; \
	exit $$status

signoff: signoff-engine signoff-top

# the dispatcher against its frozen RTL, proved equivalent by induction, and once with a wrong
# select copy, which must fail
dispatch-equiv:
	python3 scripts/dispatch_equiv.py --out build/dispatch_equiv
	@if python3 scripts/dispatch_equiv.py --out build/dispatch_equiv/mutate --mutate > build/dispatch_equiv/mutate.log 2>&1; then \
	  echo "dispatcher equivalence passed a wrong select copy"; exit 1; fi
	@grep -q '^DISPATCH EQUIVALENCE FAIL' build/dispatch_equiv/mutate.log && grep -q 'unproven \$$equiv cells in' build/dispatch_equiv/mutate.log || \
	  { echo "dispatcher equivalence failed on the wrong copy for another reason"; tail -5 build/dispatch_equiv/mutate.log; exit 1; }
	@echo "dispatcher equivalence fails with a wrong select copy, as it must"

# setup and hold from the engine's reset synchronizer through the clear pins of the routed engine
# to its table SRAM, at the slow and fast corners, and once with a margin of a whole period, which
# must fail
clear-paths: build/wcc_engine/final.v build/wcc_engine/final_slow.spef build/wcc_engine/final_fast.spef
	@mkdir -p build/clear
	@status=0; for corner in slow fast; do \
	  CLEAR_CORNER=$$corner CLEAR_MARGIN=0 CLEAR_NETLIST=build/wcc_engine/final.v CLEAR_SPEF=build/wcc_engine/final_$$corner.spef \
	    sta -threads $(JOBS) -no_init -no_splash -exit scripts/clear_paths.tcl > build/clear/$$corner.log 2>&1 || status=1; \
	  grep '^clear paths' build/clear/$$corner.log; \
	done; exit $$status
	@if CLEAR_CORNER=fast CLEAR_MARGIN=8.51 CLEAR_NETLIST=build/wcc_engine/final.v CLEAR_SPEF=build/wcc_engine/final_fast.spef \
	  sta -threads $(JOBS) -no_init -no_splash -exit scripts/clear_paths.tcl > build/clear/margin.log 2>&1; then \
	  echo "clear paths passed a margin of a whole period"; exit 1; fi
	@grep -q '^clear paths fast hold: .* FAIL$$' build/clear/margin.log || \
	  { echo "clear paths failed the margin run for another reason"; tail -5 build/clear/margin.log; exit 1; }
	@echo "clear paths fail with a margin of a whole period, as they must"

# four-state run of the top RTL: no control output unknown after reset, and once with a reset
# taken out of a copy of the RTL, which must fail
xcheck:
	python3 scripts/xcheck.py --out build/xcheck
	@if python3 scripts/xcheck.py --out build/xcheck/mutate --mutate > build/xcheck/mutate.log 2>&1; then \
	  echo "four-state run passed a register without reset"; exit 1; fi
	@grep -q 'ahb_hreadyout unknown' build/xcheck/mutate.log && grep -q '^xcheck FAIL' build/xcheck/mutate.log || \
	  { echo "four-state run failed on the mutant for another reason"; tail -5 build/xcheck/mutate.log; exit 1; }
	@echo "four-state run fails without hreadyout's reset, as it must"

ci: model-check bench-top bench-engine flow-check early-engine early-top check-floorplan scan-flush-engine xcheck

# floorplan, scan and port buffer rules on both levels at the floorplan, once placed and once routed
check-levels: build/wcc_engine/final.odb build/wcc/final.odb
	@for level in wcc_engine wcc; do for stage in floorplan place final; do \
	  log=build/$$level/check_$$stage.log; \
	  LEVEL=$$level CHECK_STAGE=$$stage $(OPENROAD) flow/check_floorplan.tcl > $$log 2>&1 || { grep FAIL $$log | head -20; exit 1; }; \
	  echo "$$level $$stage: $$(grep '^utilization' $$log), $$(tail -1 $$log)"; \
	done; done

# register count along every tile bus of the flat netlist against the bus plan's bus table, once with
# a station register of engine 2 bypassed, once with it merged into engine 1's, and once with a
# wrong slot in the table's fwd2 row, which must all fail
bus-registers: build/wcc/$(FLAT_STAGE).v build/wcc_engine/$(FLAT_STAGE).v
	@mkdir -p build/busreg
	python3 scripts/bus_registers.py --top build/wcc/$(FLAT_STAGE).v --engine build/wcc_engine/$(FLAT_STAGE).v
	@if python3 scripts/bus_registers.py --top build/wcc/$(FLAT_STAGE).v --engine build/wcc_engine/$(FLAT_STAGE).v --mutate bypass > build/busreg/mutate.log 2>&1; then \
	  echo "bus register count passed a bypassed station"; exit 1; fi
	@grep -q '^fwd2 .*MISS' build/busreg/mutate.log && grep -q '^BUS REGISTERS FAIL' build/busreg/mutate.log || \
	  { echo "bus register count failed on the mutant for another reason"; tail -5 build/busreg/mutate.log; exit 1; }
	@if python3 scripts/bus_registers.py --top build/wcc/$(FLAT_STAGE).v --engine build/wcc_engine/$(FLAT_STAGE).v --mutate merge > build/busreg/merge.log 2>&1; then \
	  echo "bus register count passed a station shared by two engines"; exit 1; fi
	@grep -q '^MISS shared: .* of u_engine1, u_engine2$$' build/busreg/merge.log && grep -q '^BUS REGISTERS FAIL' build/busreg/merge.log || \
	  { echo "bus register count failed on the merged station for another reason"; tail -5 build/busreg/merge.log; exit 1; }
	@if python3 scripts/bus_registers.py --top build/wcc/$(FLAT_STAGE).v --engine build/wcc_engine/$(FLAT_STAGE).v --mutate table > build/busreg/table.log 2>&1; then \
	  echo "bus register count passed a wrong row of the bus table"; exit 1; fi
	@grep -q '^fwd2 .*MISS u_engine1: table fwd_w2>fwd_e0, traced fwd_w1>fwd_e0' build/busreg/table.log && grep -q '^BUS REGISTERS FAIL' build/busreg/table.log || \
	  { echo "bus register count failed on the wrong table row for another reason"; tail -5 build/busreg/table.log; exit 1; }
	@echo "bus register count fails with a station bypassed, with a station shared by two engines and with a wrong table row, as it must"

# flat timing of both routed levels with extracted parasitics; a core clock at 80% and a missing
# SPEF must both fail
flat-timing: build/wcc/final.v build/wcc/final_slow.spef build/wcc/final_fast.spef build/wcc_engine/final.v build/wcc_engine/final_slow.spef build/wcc_engine/final_fast.spef
	python3 scripts/flat_timing.py --out build/flat/final --threads $(JOBS)
	@if python3 scripts/flat_timing.py --out build/flat/tight --modes func --corners slow --period-scale 0.8 --threads $(JOBS) > build/flat/tight.log 2>&1; then \
	  echo "flat timing passed a core clock at 80%"; exit 1; fi
	@grep -q '^  setup wns -' build/flat/tight.log && grep -q '^flat timing FAIL' build/flat/tight.log || \
	  { echo "flat timing failed the tighter clock for another reason"; tail -5 build/flat/tight.log; exit 1; }
	@if python3 scripts/flat_timing.py --out build/flat/no_spef --engine-spef build/flat/none.spef > build/flat/no_spef.log 2>&1; then \
	  echo "flat timing passed without the engine SPEF"; exit 1; fi
	@grep -q '^missing build/flat/none.spef' build/flat/no_spef.log || { tail -5 build/flat/no_spef.log; exit 1; }
	@sed '/^set_max_delay $$reset_bound/d' flow/wcc/constraints.sdc > build/flat/no_reset_bound.sdc
	@if python3 scripts/flat_timing.py --out build/flat/no_reset_bound --sdc build/flat/no_reset_bound.sdc --modes func --corners slow --threads $(JOBS) > build/flat/no_reset_bound.log 2>&1; then \
	  echo "flat timing passed without the resets' max delay"; exit 1; fi
	@grep -q '^  [0-9]* unconstrained endpoints$$' build/flat/no_reset_bound.log && grep -q '^flat timing FAIL' build/flat/no_reset_bound.log || \
	  { echo "flat timing failed without the resets' max delay for another reason"; tail -5 build/flat/no_reset_bound.log; exit 1; }
	@echo "flat timing fails a tighter clock, a missing SPEF and the resets' max delay removed, as it must"

# slew and capacitance margins of the engine, the top on the engine's view and the flat netlist at the
# slow corner, and the setup and hold margins of flat timing's summary and both sign-off reports, which
# must already exist; a tighter transition limit, a missing engine view and missing slack reports must
# fail first, since the design's own run comes last and gives the target's status
margins: build/wcc/final.v build/wcc/final_slow.spef build/wcc_engine/final.v build/wcc_engine/final_slow.spef build/wcc_engine/wcc_engine_slow.lib
	@mkdir -p build/margins
	@if python3 scripts/margins.py --out build/margins/tight --levels wcc_engine --modes func --transition-limit 0.5 --threads $(JOBS) > build/margins/tight.log 2>&1; then \
	  echo "margins passed a transition limit of 0.5 ns"; exit 1; fi
	@grep -q '^  FAIL transition [0-9.]* ns above 0.500 ns' build/margins/tight.log && grep -q '^MARGINS FAIL$$' build/margins/tight.log || \
	  { echo "margins failed the tighter limit for another reason"; tail -5 build/margins/tight.log; exit 1; }
	@if python3 scripts/margins.py --out build/margins/no_view --levels wcc --engine-lib build/margins/none.lib > build/margins/no_view.log 2>&1; then \
	  echo "margins passed without the engine's timing view"; exit 1; fi
	@grep -q '^missing build/margins/none.lib$$' build/margins/no_view.log && grep -q '^MARGINS FAIL$$' build/margins/no_view.log || \
	  { echo "margins failed without the engine's view for another reason"; tail -5 build/margins/no_view.log; exit 1; }
	@if python3 scripts/margins.py --out build/margins/no_slack --levels "" --flat build/margins/none --engine-signoff build/margins/none --top-signoff build/margins/none > build/margins/no_slack.log 2>&1; then \
	  echo "margins passed without flat timing's summary and the sign-off reports"; exit 1; fi
	@grep -q '^  missing build/margins/none/summary.txt$$' build/margins/no_slack.log && [ "$$(grep -c '^  missing build/margins/none/report.json$$' build/margins/no_slack.log)" = 2 ] && grep -q '^MARGINS FAIL$$' build/margins/no_slack.log || \
	  { echo "margins failed without the slack reports for another reason"; tail -5 build/margins/no_slack.log; exit 1; }
	@echo "margins fail a transition limit of 0.5 ns, a missing engine view and missing slack reports, as they must"
	python3 scripts/margins.py --out build/margins/final --threads $(JOBS)

# idle power against the workload on the routed netlists, and once with every engine's root
# clock gate held open, which must fail
idle-power: build/wcc/final.v build/wcc_engine/final.v build/wcc/final.spef build/wcc_engine/final.spef
	@mkdir -p build/idle
	python3 scripts/idle_power.py --out build/idle/final --threads $(JOBS)
	@if python3 scripts/idle_power.py --out build/idle/stuck --threads $(JOBS) \
	    $(foreach engine,0 1 2 3,--stuck-gate u_gate_engine$(engine).u_cell) > build/idle/stuck.log 2>&1; then \
	  echo "idle power passed with every engine's root clock gate stuck open"; exit 1; fi
	@grep -q '^FAIL idle power is' build/idle/stuck.log && grep -q '^IDLE POWER FAIL' build/idle/stuck.log || \
	  { echo "idle power failed on the stuck gates for another reason"; tail -5 build/idle/stuck.log; exit 1; }
	@echo "idle power fails with the engines' root clock gates stuck open, as it must"

# hand-off views of both levels from their final databases; no flow stage runs, and a missing
# database fails
views:
	$(PYTHON_EXE) scripts/views.py --out build/views --threads $(JOBS)

# every view read once as chip integration reads it, with the flat figures against flat timing's
# within 1 ps; and once with an engine instance's SPEF missing from the manifest, which must fail
views-check:
	$(PYTHON_EXE) scripts/read_views.py --views build/views --out build/views_check --threads $(JOBS)
	@sed 's#^\(u_engine2 \+fast \+\).*#\1spef/none.spef#' build/views/spef/manifest.txt > build/views_check/no_spef_manifest.txt
	@if $(PYTHON_EXE) scripts/read_views.py --views build/views --out build/views_check/no_spef \
	    --manifest build/views_check/no_spef_manifest.txt > build/views_check/no_spef.log 2>&1; then \
	  echo "views check passed without an engine SPEF"; exit 1; fi
	@grep -q '^missing build/views/spef/none.spef$$' build/views_check/no_spef.log && grep -q '^views check FAIL' build/views_check/no_spef.log || \
	  { echo "views check failed without the engine SPEF for another reason"; tail -5 build/views_check/no_spef.log; exit 1; }
	@echo "views check fails with an engine SPEF missing, as it must"
