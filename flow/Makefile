# implementation flow, run from the repository root (make -f flow/Makefile, or included by the root Makefile)

# each level's thread count is pinned, since the resizer and the routers give other results on
# another count: the engine of engine-signoff-5 was built on 6 threads, the top on 8
THREADS_wcc_engine ?= 6
THREADS_wcc ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init
FLOW_LEVELS := wcc_engine wcc

.DELETE_ON_ERROR:

# content stamps: a stage reruns when the hash of its inputs changes, whatever their dates
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(sort $^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage hashes its level's settings only up to the end of its own section, so that the settings
# of a later stage leave it alone
SETTINGS_SECTIONS := synthesis|scan|floorplan|power grid|placement|clock tree|routing|finishing
define stage_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out %/settings.tcl,$^)); \
	  awk '/^# ($(SETTINGS_SECTIONS))$$/ { if (seen) exit; if ($$0 == "# $(1)") seen = 1 } { print }' $(filter %/settings.tcl,$^) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	LEVEL=$(1) THREADS=$(THREADS_$(1)) $(3) > build/$(1)/$(2).log 2>&1 || { tail -20 build/$(1)/$(2).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > build/$(1)/$(2).time
endef

FLOW_COMMON := flow/lib.tcl

# per level: settings, scripts and the stage chain
define level_rules
$(1)_SETTINGS := flow/$(1)/settings.tcl flow/$(1)/constraints.sdc
$(1)_RTL := $$(shell sed -n '/^set rtl_files {/,/^}/p' flow/$(1)/settings.tcl | grep rtl/)

# synthesis hashes only its own section of the settings, so that a floorplan change keeps the netlist
build/$(1)/synth.sha: $$($(1)_RTL) flow/synth.tcl flow/$(1)/settings.tcl
	@mkdir -p $$(dir $$@)
	@{ sha256sum $$(sort $$($(1)_RTL)) flow/synth.tcl; sed -n '/^# synthesis$$$$/,/^# scan$$$$/p' flow/$(1)/settings.tcl | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
build/$(1)/synth.v: build/$(1)/synth.sha
	$$(call run_stage,$(1),synth,$$(YOSYS) -c flow/synth.tcl)

build/$(1)/scan.sha: build/$(1)/synth.v flow/scan.tcl flow/stitch.tcl $$(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_BLOCKS)
	$$(call stage_stamp,scan)
build/$(1)/scan.odb: build/$(1)/scan.sha
	$$(call run_stage,$(1),scan,$$(OPENROAD) flow/scan.tcl)

build/$(1)/floorplan.sha: build/$(1)/scan.odb flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/tracks.tcl $$(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_BLOCKS) $$($(1)_FLOORPLAN)
	$$(call stage_stamp,floorplan)
build/$(1)/floorplan.odb: build/$(1)/floorplan.sha
	$$(call run_stage,$(1),floorplan,$$(OPENROAD) flow/$(1)/floorplan.tcl)

build/$(1)/pdn.sha: build/$(1)/floorplan.odb flow/$(1)/pdn.tcl flow/pdn_connect.tcl $$(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_BLOCKS)
	$$(call stage_stamp,power grid)
build/$(1)/pdn.odb: build/$(1)/pdn.sha
	$$(call run_stage,$(1),pdn,$$(OPENROAD) flow/$(1)/pdn.tcl)

build/$(1)/global_place.sha: build/$(1)/pdn.odb flow/global_place.tcl flow/ties.tcl flow/stitch.tcl $$(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_BLOCKS)
	$$(call stage_stamp,placement)
build/$(1)/global_place.odb: build/$(1)/global_place.sha
	$$(call run_stage,$(1),global_place,$$(OPENROAD) flow/global_place.tcl)

build/$(1)/place.sha: build/$(1)/global_place.odb flow/place.tcl flow/repair.tcl $$(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_BLOCKS) $$($(1)_PLACE)
	$$(call stage_stamp,placement)
build/$(1)/place.odb: build/$(1)/place.sha
	$$(call run_stage,$(1),place,$$(OPENROAD) flow/place.tcl)

build/$(1)/cts.sha: build/$(1)/place.odb flow/cts.tcl flow/hold.tcl flow/repair.tcl $$(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_BLOCKS) $$($(1)_CLOCK)
	$$(call stage_stamp,clock tree)
build/$(1)/cts.odb: build/$(1)/cts.sha
	$$(call run_stage,$(1),cts,$$(OPENROAD) flow/cts.tcl)
	$$(call run_stage,$(1),hold,$$(OPENROAD) flow/hold.tcl)

build/$(1)/global_route.sha: build/$(1)/cts.odb flow/global_route.tcl flow/repair.tcl flow/block_diodes.tcl $$(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_BLOCKS)
	$$(call stage_stamp,routing)
build/$(1)/global_route.odb: build/$(1)/global_route.sha
	$$(call run_stage,$(1),global_route,$$(OPENROAD) flow/global_route.tcl)
	$$(call run_stage,$(1),global_route_2,ROUTE_PART=2 $$(OPENROAD) flow/global_route.tcl)
	$$(call run_stage,$(1),global_route_3,ROUTE_PART=3 $$(OPENROAD) flow/global_route.tcl)

build/$(1)/route.sha: build/$(1)/global_route.odb flow/route.tcl flow/antenna_round.tcl $$(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_BLOCKS)
	$$(call stage_stamp,routing)
build/$(1)/route.odb: build/$(1)/route.sha
	$$(call run_stage,$(1),route,$$(OPENROAD) flow/route.tcl)

build/$(1)/eco.sha: build/$(1)/route.odb flow/eco.tcl flow/remove_chains.tcl flow/extract.tcl flow/repair.tcl flow/antenna_round.tcl $$(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_BLOCKS)
	$$(call stage_stamp,finishing)
build/$(1)/eco.odb: build/$(1)/eco.sha
	$$(call run_stage,$(1),eco,ECO_PASS=1 $$(OPENROAD) flow/eco.tcl)
	$$(call run_stage,$(1),eco_2,ECO_PASS=2 $$(OPENROAD) flow/eco.tcl)

build/$(1)/final.sha: build/$(1)/eco.odb flow/finish.tcl $$(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_BLOCKS)
	$$(call stage_stamp,routing)
build/$(1)/final.odb: build/$(1)/final.sha
	$$(call run_stage,$(1),finish,$$(OPENROAD) flow/finish.tcl)
build/$(1)/final.v build/$(1)/final.def build/$(1)/final.spef build/$(1)/final_slow.spef build/$(1)/final_fast.spef: build/$(1)/final.odb ;

build/$(1)/gds.sha: build/$(1)/final.odb flow/gds.py $$($(1)_LEF) $$($(1)_GDS)
	$$(content_stamp)
build/$(1)/final.gds: build/$(1)/gds.sha
	$$(call run_stage,$(1),gds,$$(PYTHON_EXE) flow/gds.py --def build/$(1)/final.def --top $(1) --out $$@ \
	  --map $$(KIT)/../libs.tech/klayout/tech/sg13g2.map --lef $$($(1)_LEF) --gds $$($(1)_GDS))

.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-pdn $(1)-global_place $(1)-place $(1)-cts
.PHONY: $(1)-global_route $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-global_route: build/$(1)/global_route.odb
$(1)-route: build/$(1)/route.odb
$(1)-eco: build/$(1)/eco.odb
$(1)-final: build/$(1)/final.odb
$(1)-gds: build/$(1)/final.gds
$(1)-synth: build/$(1)/synth.v
$(1)-scan: build/$(1)/scan.odb
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-pdn: build/$(1)/pdn.odb
$(1)-global_place: build/$(1)/global_place.odb
$(1)-place: build/$(1)/place.odb
$(1)-cts: build/$(1)/cts.odb
endef

# layouts that the stream takes each cell and macro from
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PYTHON_EXE ?= python3
wcc_engine_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
wcc_engine_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
wcc_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef build/wcc_engine/wcc_engine.lef
wcc_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds build/wcc_engine/final.gds

# scripts that only one level sources
wcc_engine_FLOORPLAN := flow/wcc_engine/sram_cells.tcl
wcc_FLOORPLAN := flow/wcc/sram_cells.tcl
wcc_engine_PLACE := flow/wcc_engine/port_buffers.tcl
wcc_PLACE := flow/wcc/port_buffers.tcl

# a level with hard blocks builds its own clock structure
wcc_engine_CLOCK :=
wcc_CLOCK := flow/wcc/clock.tcl

# the top places each engine as a macro from its abstract and timing views
wcc_engine_BLOCKS :=
wcc_BLOCKS := build/wcc_engine/wcc_engine.lef build/wcc_engine/wcc_engine_slow.lib build/wcc_engine/wcc_engine_fast.lib
wcc_VIEWS := $(wcc_BLOCKS) build/wcc_engine/wcc_engine_typ.lib

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# engine abstract and timing views, one corner a session
# the top can start from the placed engine's views (make ENGINE_VIEW_STAGE=place); sign-off takes
# the routed engine's
ENGINE_VIEW_STAGE ?= final
export VIEW_STAGE := $(ENGINE_VIEW_STAGE)
# the abstract carries the gate and diffusion areas behind every pin, so that the top's antenna
# repair and sign-off's antenna check see the engine's gates
build/wcc_engine/abstract.sha: build/wcc_engine/$(ENGINE_VIEW_STAGE).odb $(if $(filter final,$(ENGINE_VIEW_STAGE)),build/wcc_engine/final.spef build/wcc_engine/final_slow.spef build/wcc_engine/final_fast.spef) flow/abstract.tcl flow/engine_antenna.py flow/views.tcl $(FLOW_COMMON) $(wcc_engine_SETTINGS)
	$(content_stamp)
build/wcc_engine/wcc_engine.lef: build/wcc_engine/abstract.sha
	$(call run_stage,wcc_engine,abstract,$(OPENROAD) flow/abstract.tcl)
	$(call run_stage,wcc_engine,abstract_antenna,openroad -python -exit flow/engine_antenna.py -- \
	  --db build/wcc_engine/$(ENGINE_VIEW_STAGE).odb --lef build/wcc_engine/wcc_engine_bare.lef --out $@)
build/wcc_engine/wcc_engine_slow.lib: build/wcc_engine/wcc_engine.lef
	$(call run_stage,wcc_engine,views_slow,CORNER=slow $(OPENROAD) flow/views.tcl)
build/wcc_engine/wcc_engine_fast.lib: build/wcc_engine/wcc_engine.lef
	$(call run_stage,wcc_engine,views_fast,CORNER=fast $(OPENROAD) flow/views.tcl)
build/wcc_engine/wcc_engine_typ.lib: build/wcc_engine/wcc_engine.lef
	$(call run_stage,wcc_engine,views_typ,CORNER=typ $(OPENROAD) flow/views.tcl)

.PHONY: flow wcc_engine-abstract flow-check check-floorplan images report-timing
wcc_engine-abstract: $(wcc_VIEWS)
flow: wcc_engine-place wcc-place

# the engine through global placement, held to its constraints in both modes, its macros and supplies
FLOW_CHECKS := func:constraints shift:constraints flow:layout
flow-check: build/wcc_engine/global_place.odb
	@for check in $(FLOW_CHECKS); do \
	  mode=$${check%%:*}; part=$${check##*:}; log=build/wcc_engine/flow_check_$$mode.log; \
	  LEVEL=wcc_engine MODE=$$mode CHECK_PART=$$part $(OPENROAD) flow/flow_check.tcl > $$log 2>&1 || { grep FAIL $$log | head -20; exit 1; }; \
	  tail -1 $$log; \
	done

# floorplan and scan targets on each level, at its floorplan and once placed
CHECK_LEVELS ?= wcc_engine
check-floorplan: $(foreach level,$(CHECK_LEVELS),build/$(level)/place.odb)
	@for level in $(CHECK_LEVELS); do for stage in floorplan place; do \
	  log=build/$$level/check_$$stage.log; \
	  LEVEL=$$level CHECK_STAGE=$$stage $(OPENROAD) flow/check_floorplan.tcl > $$log 2>&1 || { grep FAIL $$log | head -20; exit 1; }; \
	  echo "$$level $$stage: $$(tail -1 $$log)"; \
	done; done

# pictures of each level at a stage (IMAGE_STAGE=place or final), and the engine's units
# save_image only warns when it can't write its file, so each picture is removed first and must exist after
IMAGE_STAGE ?= place
ENGINE_UNITS := build/wcc_engine/$(IMAGE_STAGE)_units
images: build/wcc_engine/$(IMAGE_STAGE).odb build/wcc/$(IMAGE_STAGE).odb
	@for level in $(FLOW_LEVELS); do \
	  picture=build/$$level/$(IMAGE_STAGE).png; log=build/$$level/image.log; rm -f $$picture; \
	  LEVEL=$$level STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $$log 2>&1 && test -s $$picture || { tail -5 $$log; exit 1; }; \
	  echo $$picture; \
	done
	@rm -f $(ENGINE_UNITS).png
	@openroad -python -exit flow/engine_units.py -- --db build/wcc_engine/$(IMAGE_STAGE).odb --out $(ENGINE_UNITS).txt \
	  > build/wcc_engine/image_units.log 2>&1 || { tail -5 build/wcc_engine/image_units.log; exit 1; }
	@$(PYTHON_EXE) flow/engine_image.py --units $(ENGINE_UNITS).txt --title "wcc_engine, $(IMAGE_STAGE)" --out $(ENGINE_UNITS).png \
	  >> build/wcc_engine/image_units.log 2>&1 && test -s $(ENGINE_UNITS).png || { tail -5 build/wcc_engine/image_units.log; exit 1; }
	@echo $(ENGINE_UNITS).png

# placed timing in each sign-off mode, slow and fast corners
report-timing: build/wcc_engine/place.odb build/wcc/place.odb
	@for level in $(FLOW_LEVELS); do for mode in func shift; do \
	  LEVEL=$$level MODE=$$mode $(OPENROAD) flow/report.tcl > build/$$level/timing_$$mode.log 2>&1 || exit 1; \
	  echo build/$$level/timing_$$mode.log; \
	done; done
