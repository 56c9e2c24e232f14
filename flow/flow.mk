# SETTINGS
FLOW_DIR       := build/flow
# The A0 database is the second round of the A0 ECO, finished in its own folder.
A0_DIR         := $(FLOW_DIR)/eco2
B0_SDC_FILES   := $(wildcard constraints/sylvanite_sb_b0_*.sdc)
NUM_DESC       ?= 12
FLOW_RTL       ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC       := constraints/sylvanite_sb_func.sdc
FLOW_SDC_FILES := $(filter-out $(B0_SDC_FILES),$(wildcard constraints/sylvanite_sb_*.sdc))
SIGNOFF_CONFIG ?= signoff/sylvanite_sb.toml
FLOORPLAN_SETTINGS ?= flow/settings.tcl

# Results repeat exactly only at one thread count, so every recorded run uses 8, and
# the detailed route, which runs alone, 14 of the machine's 15 cores. The router's peak
# memory hardly follows its threads (32.9 GB at 8, 34.2 GB at 12 in its first iteration).
# Runs to K routed on 12.
FLOW_THREADS   ?= 8
DRT_THREADS    ?= 14

# The platform's list plus the flops that have no scan twin. It must stand on make's
# command line, because the platform sets the variable itself.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_DIR)/orfs NUM_CORES=$(FLOW_THREADS) NUM_DESC=$(NUM_DESC) FLOW_RTL="$(FLOW_RTL)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/sylvanite_sb/base
ORFS_LOGS    = $(FLOW_DIR)/orfs/logs/asap7/sylvanite_sb/base

OPENROAD = FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) FILL_INPUT=$(FILL_INPUT) ECO_INPUT=$(ECO_INPUT) FLOW_SYNTH_ODB=$(FLOW_DIR)/1_synth.odb \
  A0_DIR=$(A0_DIR) FLOW_THREADS=$(FLOW_THREADS) DRT_THREADS=$(DRT_THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  openroad -no_init -no_splash -threads $(FLOW_THREADS)

# A stage reruns when the content of its inputs changes, whatever their dates. Its hash
# covers its scripts, the database before it, the constraints and the settings, and the
# stage's script sees it as STAGE_HASH. The log of the stage's previous start is kept as
# its .prev.log. A script that prints STAGE RETRY before it fails is started again, up to
# the stage's number of attempts, and sees the attempt as STAGE_ATTEMPT. A constraint that
# matches nothing stops the stage, but a name that only the extraction still holds (a cell
# or net that an ECO removed) does not.
# $(1) stage, $(2) script, $(3) further inputs, $(4) attempts (1 if empty)
define stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@hash=$$( { cat $(2) $(3) flow/settings.tcl flow/load.tcl $(FLOW_SDC_FILES); \
	  echo "$(DONT_USE_CELLS)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_DIR)/$(1).odb ] && [ "$$(cat $(FLOW_DIR)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIR)/$(1).hash; \
	  echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"; \
	  if [ -f $(FLOW_DIR)/logs/$(1).log ]; then mv -f $(FLOW_DIR)/logs/$(1).log $(FLOW_DIR)/logs/$(1).prev.log; fi; \
	  start=$$(date +%s); attempt=1; \
	  until STAGE_HASH=$$hash STAGE_ATTEMPT=$$attempt $(OPENROAD) -exit $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1; do \
	    tail -20 $(FLOW_DIR)/logs/$(1).log; \
	    if [ $$attempt -ge $(or $(4),1) ] || ! grep -q "STAGE RETRY" $(FLOW_DIR)/logs/$(1).log; then \
	      echo "$(1): failed"; exit 1; \
	    fi; \
	    mv -f $(FLOW_DIR)/logs/$(1).log $(FLOW_DIR)/logs/$(1).attempt$$attempt.log; \
	    attempt=$$((attempt + 1)); echo "$(1): attempt $$attempt"; \
	  done; \
	  if grep -E "(WARNING|ERROR) STA-[0-9]+.*not found" $(FLOW_DIR)/logs/$(1).log | grep -v "\.spef line"; then \
	    echo "$(1): a constraint matches nothing"; exit 1; \
	  fi; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/run_times.txt; \
	  echo $$hash > $(FLOW_DIR)/$(1).hash; \
	fi
endef

# The routed stages time one corner in their own session and the other in this one. It
# reruns when its stage's database is newer than its summary.
# $(1) stage, $(2) corner
define corner_report
	@if [ ! $(FLOW_DIR)/reports/$(1)_$(2).txt -nt $(FLOW_DIR)/$(1).odb ]; then \
	  echo "$(1): $(2) corner report, log in $(FLOW_DIR)/logs/$(1)_$(2).log"; \
	  REPORT_STAGE=$(1) REPORT_CORNER=$(2) $(OPENROAD) -exit flow/corner_report.tcl \
	    > $(FLOW_DIR)/logs/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$(1)_$(2).log; echo "$(1): $(2) corner report failed"; exit 1; }; \
	fi
endef

.PHONY: base-rtl synth feco-synth feco floorplan place place-reports cts route-global route eco-repair eco eco2-repair eco2 final a0-final a0 views b0 b0-views ci-flow check-floorplan \
  check-floorplan-demo layout-image route-probe b0-room

# SYNTHESIS
# The layout is built from the RTL before the functional ECO, which is the design's RTL
# with FECO_PATCH reversed, in $(FLOW_DIR)/base_rtl. The ECO carries the patch onto the
# routed database (11_feco), from the design's RTL synthesized in $(FECO_DIR). With
# FECO_PATCH empty the layout is built from the design's RTL and there is no such stage.
# ORFS judges its own steps by date, so it runs afresh whenever the hash changes. The
# hash names the files as design.json does.
FECO_PATCH ?= flow/feco/head_first.patch
FECO_DIR   := $(FLOW_DIR)/feco
BASE_DIR   := $(FLOW_DIR)/base_rtl
BASE_RTL   := $(if $(FECO_PATCH),$(addprefix $(BASE_DIR)/,$(FLOW_RTL)),$(FLOW_RTL))

# $(1) folder of 1_synth.odb and 1_synth.v, $(2) sources
define synthesize
	@mkdir -p $(1)/logs
	@test -n "$(FLOW_RTL)" || { echo "synth: design.json lists no sources"; exit 1; }
	@hash=$$( { cat $(2) flow/config.mk flow/synth.tcl $(FLOW_SDC_FILES); \
	  echo "$(FLOW_RTL) $(NUM_DESC) $(DONT_USE_CELLS)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1)/1_synth.odb ] && [ "$$(cat $(1)/1_synth.hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1)/1_synth: inputs unchanged"; \
	else \
	  rm -rf $(1)/orfs $(1)/1_synth.*; \
	  echo "$(1)/1_synth: running, log in $(1)/logs/1_synth.log"; \
	  start=$$(date +%s); \
	  $(ORFS) WORK_HOME=$(1)/orfs FLOW_RTL="$(2)" synth > $(1)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(1)/logs/1_synth.log; echo "$(1)/1_synth: failed"; exit 1; }; \
	  cp $(1)/orfs/results/asap7/sylvanite_sb/base/1_synth.odb $(1)/; \
	  cp $(1)/orfs/results/asap7/sylvanite_sb/base/1_2_yosys.v $(1)/1_synth.v; \
	  echo "$(1)/1_synth: $$(( $$(date +%s) - start )) s, $$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' \
	    $(1)/orfs/reports/asap7/sylvanite_sb/base/synth_stat.txt | head -1)"; \
	  echo $$hash > $(1)/1_synth.hash; \
	fi
endef

base-rtl:
	@rm -rf $(BASE_DIR)
	@if [ -n "$(FECO_PATCH)" ]; then \
	  mkdir -p $(BASE_DIR) && cp --parents $(FLOW_RTL) $(BASE_DIR)/ \
	    && patch -s -R -p1 -d $(BASE_DIR) < $(FECO_PATCH) \
	    || { echo "synth: $(FECO_PATCH) does not reverse on the design's RTL"; exit 1; }; \
	fi

synth: base-rtl
	$(call synthesize,$(FLOW_DIR),$(BASE_RTL))

feco-synth:
	$(call synthesize,$(FECO_DIR),$(FLOW_RTL))

# FLOORPLAN
floorplan: synth
	$(call stage,2_floorplan,flow/floorplan.tcl,$(FLOW_DIR)/1_synth.odb)
	$(call stage,3_macros,flow/macro_place.tcl,$(FLOW_DIR)/2_floorplan.odb)
	$(call stage,4_pins,flow/pins.tcl,$(FLOW_DIR)/3_macros.odb)
	$(call stage,5_pdn,flow/pdn.tcl,$(FLOW_DIR)/4_pins.odb)

# PLACEMENT
place: floorplan
	$(call stage,6_scan,flow/scan_insert.tcl,$(FLOW_DIR)/5_pdn.odb)
	$(call stage,7_global_place,flow/global_place.tcl,flow/scan_stitch.tcl $(FLOW_DIR)/6_scan.odb)
	$(call stage,8_detail_place,flow/detail_place.tcl,$(FLOW_DIR)/7_global_place.odb)

# Timing, constraint and supply checks, congestion and pictures of the placed design.
place-reports: place
	@echo "place-reports: log in $(FLOW_DIR)/logs/place_reports.log"
	@$(OPENROAD) -exit flow/report_place.tcl > $(FLOW_DIR)/logs/place_reports.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/place_reports.log; echo "place-reports: failed"; exit 1; }
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit flow/place_images.tcl \
	  > $(FLOW_DIR)/logs/place_images.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/place_images.log; echo "place-reports: images failed"; exit 1; }
	@cat $(FLOW_DIR)/reports/place_summary.txt

# CLOCK TREE
cts: place
	$(call stage,9_cts,flow/cts.tcl,flow/corners.tcl $(FLOW_DIR)/8_detail_place.odb)
	$(call stage,9_repair,flow/cts_repair.tcl,flow/corners.tcl $(FLOW_DIR)/9_cts.odb)
	$(call stage,9_vt,flow/vt_recover.tcl,flow/corners.tcl $(FLOW_DIR)/9_repair.odb)
	$(call stage,9_hold_fast,flow/hold_fast.tcl,flow/hold_repair.tcl flow/corners.tcl $(FLOW_DIR)/9_vt.odb)
	$(call stage,9_hold_slow,flow/hold_slow.tcl,flow/hold_repair.tcl flow/corners.tcl $(FLOW_DIR)/9_hold_fast.odb)
	$(call stage,9_shift_fast,flow/shift_fast.tcl,flow/hold_shift.tcl flow/shift_views.tcl flow/corners.tcl $(FLOW_DIR)/9_hold_slow.odb)
	$(call stage,9_shift_slow,flow/shift_slow.tcl,flow/hold_shift.tcl flow/shift_views.tcl flow/corners.tcl $(FLOW_DIR)/9_shift_fast.odb)

# ROUTING
# Global route and hold repair on its wires, where routing ideas are judged, then the
# detailed route.
route-global: cts
	$(call stage,10_grt,flow/global_route.tcl,flow/route_layers.tcl flow/corners.tcl $(FLOW_DIR)/9_shift_slow.odb)
	$(call stage,10_hold,flow/route_hold.tcl,flow/route_layers.tcl flow/corners.tcl $(FLOW_DIR)/10_grt.odb)
	$(call corner_report,10_hold,slow)

route: route-global
	$(call stage,11_drt,flow/detail_route.tcl,flow/step_route.tcl flow/corners.tcl $(FLOW_DIR)/10_hold.odb)
	$(call corner_report,11_drt,fast)

# FILL, DATABASE AND GDS
# ORFS streams the GDS from its own results folder, where the LEF paths of its KLayout
# technology count from the DEF. The fakeregfile has no layout, like the fakeram.
define stream_gds
	@hash=$$(cat $(FLOW_DIR)/final.def | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_DIR)/final.gds ] && [ "$$(cat $(FLOW_DIR)/final.gds.hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "gds: inputs unchanged"; \
	else \
	  rm -f $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.gds.hash $(ORFS_RESULTS)/6_final.gds; \
	  echo "gds: running, log in $(FLOW_DIR)/logs/gds.log"; \
	  start=$$(date +%s); \
	  mkdir -p $(ORFS_RESULTS) $(ORFS_LOGS); \
	  cp $(FLOW_DIR)/final.def $(ORFS_RESULTS)/6_final.def; \
	  $(ORFS) do-gds GDS_ALLOW_EMPTY='fake.*' > $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/gds.log; echo "gds: failed"; exit 1; }; \
	  if grep -F "[ERROR]" $(FLOW_DIR)/logs/gds.log; then \
	    echo "gds: the stream has cells without layout"; exit 1; \
	  fi; \
	  cp $(ORFS_RESULTS)/6_final.gds $(FLOW_DIR)/final.gds; \
	  echo "gds $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/run_times.txt; \
	  echo "gds: $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(FLOW_DIR)/final.gds.hash; \
	fi
endef

# ECO
# Slew, setup and hold left after detailed routing are repaired on the routed database,
# one corner and mode a session (flow/eco_repair.tcl), and the changed nets are then
# routed in detail in a session of their own (flow/eco_route.tcl). eco-repair runs the
# repair sessions alone.
# With a functional ECO, its session (flow/feco.tcl) comes first.
ECO_INPUT := $(if $(FECO_PATCH),11_feco,11_drt)

feco: route $(if $(FECO_PATCH),feco-synth)
	$(if $(FECO_PATCH),$(call stage,11_feco,flow/feco.tcl,flow/feco_plan.py flow/route_layers.tcl $(FECO_DIR)/1_synth.v $(FLOW_DIR)/11_drt.odb))

eco-repair: feco
	$(call stage,11_eco_slow,flow/eco_slow.tcl,flow/eco_repair.tcl flow/load_routed.tcl flow/route_layers.tcl flow/corners.tcl $(FLOW_DIR)/$(ECO_INPUT).odb $(FLOW_DIR)/11_drt.spef)
	$(call stage,11_eco_shift,flow/eco_shift.tcl,flow/eco_repair.tcl flow/shift_views.tcl flow/load_routed.tcl flow/route_layers.tcl flow/corners.tcl $(FLOW_DIR)/11_eco_slow.odb)
	$(call stage,11_eco_hold,flow/eco_fast.tcl,flow/eco_repair.tcl flow/load_routed.tcl flow/route_layers.tcl flow/corners.tcl $(FLOW_DIR)/11_eco_shift.odb)

eco: eco-repair
	$(call stage,11_eco,flow/eco_route.tcl,flow/step_route.tcl flow/corners.tcl $(FLOW_DIR)/11_eco_hold.odb,6)
	$(call corner_report,11_eco,fast)

# ECO=0 takes the detailed route to fill as it stands, with its setup and hold misses.
ECO        ?= 1
FILL_INPUT := $(if $(filter 0,$(ECO)),11_drt,11_eco)

# Fill, final database, GDS and routed picture of $(FLOW_DIR)/$(FILL_INPUT).odb.
define finish
	$(call stage,12_fill,flow/fill.tcl,flow/corners.tcl $(FLOW_DIR)/$(FILL_INPUT).odb)
	$(call stage,final,flow/final.tcl,flow/corners.tcl $(FLOW_DIR)/12_fill.odb)
	$(call corner_report,final,fast)
	$(stream_gds)
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit flow/route_image.tcl \
	  > $(FLOW_DIR)/logs/route_image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/route_image.log; echo "$@: image failed"; exit 1; }
	@cat $(FLOW_DIR)/reports/final.txt $(FLOW_DIR)/reports/final_fast.txt
endef

# The first round's own finish, in $(FLOW_DIR). The A0 database is a0's.
final: $(if $(filter 0,$(ECO)),route,eco)
	$(finish)

# SECOND ROUND OF THE A0 ECO
# The A0 ECO once more, on the first round's detailed route (11_eco) with that route's
# extraction, in $(ECO2_DIR). Its sessions are the first round's scripts, which read
# their inputs by the first round's names: the routed database before them as 11_drt,
# its SPEF as 11_drt.spef and the route's leftover violations as
# reports/11_drt_violations.rpt, here links to 11_eco.odb, 11_eco.spef and
# 11_eco_violations.rpt of $(ECO1_DIR). Only the SS session is its own, to repair setup
# to a margin (flow/eco2_slow.tcl). Like B0, it needs the first round's results and does
# not build them.
ECO1_DIR := $(FLOW_DIR)
ECO2_DIR := $(A0_DIR)
eco2-repair eco2: FLOW_DIR := $(ECO2_DIR)
eco2-repair eco2: ECO_INPUT := 11_drt

eco2-repair:
	@test -f $(ECO1_DIR)/11_eco.odb -a -f $(ECO1_DIR)/11_eco.spef -a -f $(ECO1_DIR)/reports/11_eco_violations.rpt \
	  || { echo "eco2-repair: needs the first round's 11_eco.odb, its SPEF and violations in $(ECO1_DIR)"; exit 1; }
	@mkdir -p $(ECO2_DIR)/reports
	@ln -sfn ../11_eco.odb $(ECO2_DIR)/11_drt.odb
	@ln -sfn ../11_eco.spef $(ECO2_DIR)/11_drt.spef
	@ln -sfn ../../reports/11_eco_violations.rpt $(ECO2_DIR)/reports/11_drt_violations.rpt
	$(call stage,11_eco_slow,flow/eco2_slow.tcl,flow/eco_repair.tcl flow/load_routed.tcl flow/route_layers.tcl flow/corners.tcl $(FLOW_DIR)/11_drt.odb $(FLOW_DIR)/11_drt.spef)
	$(call stage,11_eco_shift,flow/eco_shift.tcl,flow/eco_repair.tcl flow/shift_views.tcl flow/load_routed.tcl flow/route_layers.tcl flow/corners.tcl $(FLOW_DIR)/11_eco_slow.odb)
	$(call stage,11_eco_hold,flow/eco_fast.tcl,flow/eco_repair.tcl flow/load_routed.tcl flow/route_layers.tcl flow/corners.tcl $(FLOW_DIR)/11_eco_shift.odb $(FLOW_DIR)/reports/11_drt_violations.rpt)

eco2: eco2-repair
	$(call stage,11_eco,flow/eco_route.tcl,flow/step_route.tcl flow/corners.tcl $(FLOW_DIR)/11_eco_hold.odb,6)
	$(call corner_report,11_eco,fast)

# A0
# The second round's route, finished in $(A0_DIR) (a0-final). a0 builds it from
# synthesis: the first round to its detailed route in $(ECO1_DIR), then the second round,
# each in a make of its own, since a target's folder would pass to what it depends on.
a0-final: FLOW_DIR := $(A0_DIR)
a0-final: FILL_INPUT := 11_eco
a0-final: eco2
	$(finish)

a0:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) a0-final

# HAND-OFF VIEWS
# Abstract, netlists, parasitics, GDS, the SDC of each mode and a timing view of each
# corner of the A0 database, in $(A0_DIR)/views.
define write_views
	@for step in lib-slow lib-typ lib-fast sdc-func sdc-shift; do \
	  echo "views: $$step, log in $(FLOW_DIR)/logs/views_$$step.log"; \
	  VIEW_STEP=$$step $(OPENROAD) -exit flow/views.tcl > $(FLOW_DIR)/logs/views_$$step.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/views_$$step.log; echo "views: $$step failed"; exit 1; }; \
	done
	@ls $(FLOW_DIR)/views
endef

views: FLOW_DIR := $(A0_DIR)
views: a0
	$(write_views)

# B0
# The hold and slew ECO of the second revision, on the A0 routed database and its SPEF in
# $(A0_DIR), with the B0 constraints: slew, setup and hold at SS in func, hold at FF in
# func and then in shift, setup at SS once more, each in its own session, and the
# detailed route of the changed nets in a fifth. Every result goes to build/flow/b0, and
# the fill, final and view scripts are the A0 ones. Its recorded runs use 4 threads, and
# its detailed route the A0 route's 12.
b0 b0-views: FLOW_DIR := $(FLOW_DIR)/b0
b0 b0-views: FLOW_SDC := constraints/sylvanite_sb_b0_func.sdc
b0 b0-views: FILL_INPUT := 11_eco_route
b0 b0-views: FLOW_THREADS := 4

b0:
	@test -f $(A0_DIR)/final.odb -a -f $(A0_DIR)/final.spef \
	  || { echo "b0: needs the A0 routed database and its SPEF in $(A0_DIR)"; exit 1; }
	$(call stage,11_eco_slow,flow/eco_b0_slow.tcl,flow/eco_b0.tcl flow/load_routed.tcl flow/route_layers.tcl flow/corners.tcl $(B0_SDC_FILES) \
	  $(A0_DIR)/final.odb $(A0_DIR)/final.spef)
	$(call stage,11_eco_fast,flow/eco_b0_fast.tcl,flow/eco_b0.tcl flow/load_routed.tcl flow/route_layers.tcl flow/corners.tcl $(B0_SDC_FILES) \
	  $(FLOW_DIR)/11_eco_slow.odb $(FLOW_DIR)/b0_setup_slack.txt)
	$(call stage,11_eco_shift,flow/eco_b0_shift.tcl,flow/eco_b0.tcl flow/shift_views.tcl flow/load_routed.tcl flow/route_layers.tcl flow/corners.tcl $(B0_SDC_FILES) \
	  $(FLOW_DIR)/11_eco_fast.odb $(FLOW_DIR)/b0_setup_slack.txt)
	$(call stage,11_eco_setup,flow/eco_b0_setup.tcl,flow/eco_b0.tcl flow/load_routed.tcl flow/route_layers.tcl flow/corners.tcl $(B0_SDC_FILES) \
	  $(FLOW_DIR)/11_eco_shift.odb)
	$(call stage,11_eco_route,flow/eco_b0_route.tcl,flow/eco_route.tcl flow/step_route.tcl flow/corners.tcl $(B0_SDC_FILES) $(FLOW_DIR)/11_eco_setup.odb,6)
	$(call stage,12_fill,flow/fill.tcl,flow/corners.tcl $(B0_SDC_FILES) $(FLOW_DIR)/11_eco_route.odb)
	$(call stage,final,flow/final.tcl,flow/corners.tcl $(B0_SDC_FILES) $(FLOW_DIR)/12_fill.odb)
	$(call corner_report,final,fast)
	$(stream_gds)
	@cat $(FLOW_DIR)/reports/final.txt $(FLOW_DIR)/reports/final_fast.txt

b0-views: b0
	$(write_views)

# What B0's constraints find on the A0 routed database before any B0 change: pins over
# 100 ps and hold endpoints with less than 5 ps of A0 hold slack, for each mode at SS and
# FF, one session each, against the 3% budget (flow/b0_room.tcl). ROOM_STAGE names the
# A0 stage whose database and SPEF are read.
ROOM_STAGE ?= final
b0-room: FLOW_DIR := $(A0_DIR)
b0-room:
	@test -f $(A0_DIR)/$(ROOM_STAGE).odb -a -f $(A0_DIR)/$(ROOM_STAGE).spef \
	  || { echo "b0-room: needs $(A0_DIR)/$(ROOM_STAGE).odb and its SPEF"; exit 1; }
	@rm -f $(FLOW_DIR)/reports/b0_room_$(ROOM_STAGE).txt
	@for mode in func shift; do for corner in slow fast; do \
	  ROOM_DB=$(A0_DIR)/$(ROOM_STAGE).odb ROOM_SPEF=$(A0_DIR)/$(ROOM_STAGE).spef ROOM_MODE=$$mode \
	  ROOM_CORNER=$$corner ROOM_OUT=$(FLOW_DIR)/reports/b0_room_$(ROOM_STAGE)_$${mode}_$$corner.txt \
	  $(OPENROAD) -exit flow/b0_room.tcl > $(FLOW_DIR)/logs/b0_room_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/b0_room_$${mode}_$$corner.log; echo "b0-room: $$mode $$corner failed"; exit 1; }; \
	  cat $(FLOW_DIR)/reports/b0_room_$(ROOM_STAGE)_$${mode}_$$corner.txt >> $(FLOW_DIR)/reports/b0_room_$(ROOM_STAGE).txt; \
	done; done
	@cat $(FLOW_DIR)/reports/b0_room_$(ROOM_STAGE).txt

# PICTURES AND PROBES
# The layout picture of the README, from the A0 database unless LAYOUT_DIR and
# LAYOUT_STAGE name another (LAYOUT_DIR=build/flow for the stages before the ECO).
LAYOUT_DIR   ?= $(A0_DIR)
LAYOUT_STAGE ?= final
layout-image: FLOW_DIR := $(LAYOUT_DIR)
layout-image:
	@LAYOUT_STAGE=$(LAYOUT_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit flow/layout_image.tcl \
	  > $(FLOW_DIR)/logs/layout_image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/layout_image.log; echo "layout-image: failed"; exit 1; }
	@echo "layout-image: $(FLOW_DIR)/reports/layout.png"

# The detailed router's first iteration alone on the global route, with a picture of
# where its violations sit and their count by the kind of cell under them and by the
# cell density around them (1 h 9 min at 8 threads on run J's global route).
route-probe:
	@$(OPENROAD) -exit flow/route_probe.tcl > $(FLOW_DIR)/logs/route_probe.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/route_probe.log; echo "route-probe: failed"; exit 1; }
	@die=$$(awk '/^die/ {print $$2"x"$$4}' $(FLOW_DIR)/reports/route_probe_die.txt); \
	python3 flow/drc_map.py $(FLOW_DIR)/reports/probe_drt0_violations.rpt \
	  $(FLOW_DIR)/reports/probe_drt0_macros.txt $$die $(FLOW_DIR)/reports/probe_drt0.png
	python3 flow/drc_cells.py $(FLOW_DIR)/reports/probe_drt0_violations.rpt \
	  $(FLOW_DIR)/reports/probe_drt0_cells.txt $(FLOW_DIR)/reports/probe_drt0_cells_summary.txt \
	  $(FLOW_DIR)/reports/probe_drt0_macros.txt

# CHECKS
check-floorplan:
	@FLOORPLAN_DB=$(FLOW_DIR)/8_detail_place.odb FLOORPLAN_SETTINGS=$(FLOORPLAN_SETTINGS) \
	  openroad -no_init -no_splash -exit checks/floorplan_check.tcl

# The check must fail on settings that break the targets, and name the broken ones.
check-floorplan-demo:
	@if out=$$($(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan \
	    FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_settings.tcl 2>&1); then \
	  echo "$$out"; echo "check-floorplan-demo: the check passed bad settings"; exit 1; \
	fi; \
	echo "$$out" | grep FAIL; \
	echo "$$out" | grep -q "FAIL settings routing layers" \
	  || { echo "check-floorplan-demo: the check failed for another reason"; exit 1; }; \
	echo "check-floorplan-demo: the check fails on tests/cases/floorplan_bad_settings.tcl, as it must"

# CI
ci-flow: place-reports
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/8_detail_place.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan
