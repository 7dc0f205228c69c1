# ============================================================================
# Makefile  Howlite-PME implementation flow
# ============================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/flow
RTL       ?= $(sort $(wildcard rtl/*.sv))
NUM_CORES  = 8

WORK    := $(abspath $(BUILD))
RESULTS := $(WORK)/results/ihp-sg13g2/howlite/base
REPORTS := $(WORK)/reports/ihp-sg13g2/howlite/base
STAMPS  := $(WORK)/stamps

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(WORK) \
         NUM_CORES=$(NUM_CORES) \
         VERILOG_FILES="$(abspath $(RTL))"

.PHONY: all synth floorplan global-place place cts route eco-repair eco trim-repair trim final views \
        signoff own-checks \
        checks pin-order estimate-check image scan-shift ci clean-flow FORCE
all: final

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# The finishing steps start from the first ECO round's rerouted database
# (eco), with FINAL_FROM=trim from the trim round's, or with
# FINAL_FROM=route from the route stage's, with no ECO round. The trim
# round's reroute among the kept wires has not converged on any database
# yet (runs 43 and 44), so the default is eco. The final stage's stamp
# holds the database that it starts from.
FINAL_FROM ?= eco
ifeq ($(filter $(FINAL_FROM),trim eco route),)
$(error FINAL_FROM is $(FINAL_FROM), not trim, eco or route)
endif

INPUTS_synth     = $(RTL) constraints/func.sdc flow/config.mk flow/synth.mk
INPUTS_floorplan = $(WORK)/synth.odb flow/config.mk flow/floorplan.mk \
                   flow/floorplan.tcl flow/scan_replace.tcl \
                   flow/macro_placement.tcl flow/pin_order.tcl flow/howlite.pins \
                   flow/keepout.tcl flow/pdn.tcl flow/tracks.tcl \
                   flow/fastroute.tcl
INPUTS_place     = $(WORK)/floorplan.odb flow/config.mk flow/place.mk \
                   flow/set_rc.tcl flow/window_clusters.tcl flow/global_place.tcl \
                   flow/scan_stitch.tcl flow/place.tcl flow/rebuffer_chains.tcl
INPUTS_cts       = $(WORK)/place.odb flow/config.mk flow/cts.mk \
                   constraints/func.sdc flow/cts_prepare.tcl \
                   flow/cts_sram_clock.tcl flow/cts.tcl
INPUTS_route     = $(WORK)/cts.odb flow/config.mk flow/route.mk \
                   flow/global_route.tcl flow/global_route_repair.tcl flow/detail_route.tcl
INPUTS_eco_repair = $(WORK)/route.odb constraints/func.sdc flow/extract.tcl flow/eco_repair.tcl \
                    flow/eco_clock_skew.tcl flow/eco_capture_skew.tcl flow/eco_setup_buffers.tcl \
                    flow/eco_corners.tcl flow/spef_scale.py flow/set_rc.tcl
INPUTS_eco       = $(WORK)/eco_repair.odb $(WORK)/eco_nets.txt constraints/func.sdc \
                   flow/extract.tcl flow/eco_route.tcl flow/eco_corners.tcl flow/spef_scale.py
INPUTS_trim_repair = $(WORK)/eco.odb constraints/func.sdc flow/extract.tcl flow/eco_repair.tcl \
                     flow/eco_clock_skew.tcl flow/eco_capture_skew.tcl flow/eco_setup_buffers.tcl \
                     flow/eco_corners.tcl flow/spef_scale.py flow/set_rc.tcl
INPUTS_trim      = $(WORK)/trim_repair.odb $(WORK)/trim_nets.txt constraints/func.sdc \
                   flow/extract.tcl flow/eco_route.tcl flow/eco_corners.tcl flow/spef_scale.py
INPUTS_final     = $(WORK)/$(FINAL_FROM).odb flow/config.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs differs, so a stage
# reruns on a change of content and never on a new date alone.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | cut -d" " -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(STAMPS)/floorplan.sha256: $(WORK)/synth.odb
$(STAMPS)/place.sha256:     $(WORK)/floorplan.odb
$(STAMPS)/cts.sha256:       $(WORK)/place.odb
$(STAMPS)/route.sha256:     $(WORK)/cts.odb
$(STAMPS)/eco_repair.sha256: $(WORK)/route.odb
$(STAMPS)/eco.sha256:       $(WORK)/eco_repair.odb
$(STAMPS)/trim_repair.sha256: $(WORK)/eco.odb
$(STAMPS)/trim.sha256:      $(WORK)/trim_repair.odb
$(STAMPS)/final.sha256:     $(WORK)/$(FINAL_FROM).odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(WORK)/synth.odb
$(WORK)/synth.odb: $(STAMPS)/synth.sha256
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(WORK)/synth.v
	cp $(RESULTS)/1_synth.odb $@

floorplan: $(WORK)/floorplan.odb
$(WORK)/floorplan.odb: $(STAMPS)/floorplan.sha256
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

# Global placement with its chains, for CI
global-place: $(WORK)/global_place.odb
$(WORK)/global_place.odb: $(STAMPS)/place.sha256
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@

place: $(WORK)/place.odb
$(WORK)/place.odb: $(STAMPS)/place.sha256
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $@

cts: $(WORK)/cts.odb
$(WORK)/cts.odb: $(STAMPS)/cts.sha256
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@

route: $(WORK)/route.odb
$(WORK)/route.odb: $(STAMPS)/route.sha256
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $@

# Repair on the routed, extracted database, with the router's last markers.
# The repair drops the wires of the nets it touches; they are listed for
# the reroute, and every other wire is kept.
eco-repair: $(WORK)/eco_repair.odb
$(WORK)/eco_nets.txt: $(WORK)/eco_repair.odb
$(WORK)/eco_repair.odb: $(STAMPS)/eco_repair.sha256
	mkdir -p $(WORK)/reports/eco
	ODB=$(WORK)/route.odb SPEF=$(WORK)/reports/eco/route.spef \
	  openroad -no_init -exit flow/extract.tcl > $(WORK)/extract.log 2>&1
	ODB=$(WORK)/route.odb SDC=constraints/func.sdc SPEF=$(WORK)/reports/eco/route.spef \
	  OUTPUT=$@.tmp NETS=$(WORK)/eco_nets.txt REPORTS_DIR=$(WORK)/reports/eco \
	  DRC_REPORT=$(REPORTS)/5_route_drc.rpt REROUTE=$(ECO_REROUTE) GLOBAL_PASS=$(ECO_GLOBAL_PASS) \
	  openroad -threads $(NUM_CORES) -no_init -exit flow/eco_repair.tcl 2>&1 | tee $(WORK)/eco_repair.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

# Reroute after the repair: the whole design from a fresh global routing
# (full), or the listed nets only with every other wire kept (nets). The
# choice is not part of the stage's stamp: after changing it, remove
# $(STAMPS)/eco.sha256.
ECO_REROUTE ?= full
# ECO_GLOBAL_PASS=1 reads the first round's slack and repairs its hold on a
# fresh global routing ahead of the full reroute (runs 45 and 46); left out
# by default, since that estimate's clock delays are 0.12 to 0.74 ns off
# the extraction (flow/eco_repair.tcl).
ECO_GLOBAL_PASS ?= 0
eco: $(WORK)/eco.odb
$(WORK)/eco.odb: $(STAMPS)/eco.sha256
	ODB=$(WORK)/eco_repair.odb NETS=$(WORK)/eco_nets.txt SDC=constraints/func.sdc \
	  REROUTE=$(ECO_REROUTE) \
	  OUTPUT=$@.tmp REPORTS_DIR=$(WORK)/reports/eco \
	  openroad -threads $(NUM_CORES) -no_init -exit flow/eco_route.tcl 2>&1 | tee $(WORK)/eco_route.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

# A second, smaller round on the rerouted database, whose full reroute moves
# slack by up to 0.4 ns (run 40). Only the nets that it touches are routed
# again, every other wire kept.
trim-repair: $(WORK)/trim_repair.odb
$(WORK)/trim_nets.txt: $(WORK)/trim_repair.odb
$(WORK)/trim_repair.odb: $(STAMPS)/trim_repair.sha256
	mkdir -p $(WORK)/reports/trim
	ODB=$(WORK)/eco.odb SPEF=$(WORK)/reports/trim/eco.spef \
	  openroad -no_init -exit flow/extract.tcl > $(WORK)/trim_extract.log 2>&1
	ODB=$(WORK)/eco.odb SDC=constraints/func.sdc SPEF=$(WORK)/reports/trim/eco.spef \
	  OUTPUT=$@.tmp NETS=$(WORK)/trim_nets.txt REPORTS_DIR=$(WORK)/reports/trim \
	  DRC_REPORT=$(WORK)/reports/eco/eco_drc.rpt ROUND=trim \
	  openroad -threads $(NUM_CORES) -no_init -exit flow/eco_repair.tcl 2>&1 | tee $(WORK)/trim_repair.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

# The trim round reroutes the nets that it touched (nets) or, with
# TRIM_REROUTE=full, the whole design; as with ECO_REROUTE, the choice is
# not part of the stamp.
TRIM_REROUTE ?= nets
trim: $(WORK)/trim.odb
$(WORK)/trim.odb: $(STAMPS)/trim.sha256
	ODB=$(WORK)/trim_repair.odb NETS=$(WORK)/trim_nets.txt SDC=constraints/func.sdc \
	  REROUTE=$(TRIM_REROUTE) OUTPUT=$@.tmp REPORTS_DIR=$(WORK)/reports/trim \
	  openroad -threads $(NUM_CORES) -no_init -exit flow/eco_route.tcl 2>&1 | tee $(WORK)/trim_route.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

# The finishing steps start from the database that FINAL_FROM names (above)
final: $(WORK)/final.odb
$(WORK)/final.odb: $(STAMPS)/final.sha256
	cp $(WORK)/$(FINAL_FROM).odb $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.gds $(WORK)/final.gds
	cp $(RESULTS)/6_final.v $(WORK)/final.v
	cp $(RESULTS)/6_final.spef $(WORK)/final.spef
	cp $(RESULTS)/6_final.odb $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS := $(WORK)/views
PINS  ?= flow/howlite.pins

# Role and sign-off name of each corner
VIEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
VIEW_HEADER  := generated by make views, do not edit

# Liberty and SPEF of each corner are sign-off's extraction, read with the
# database that sign-off exported for it, and the netlist is the one that
# sign-off proved equivalent, so sign-off must have run on this layout first
# (make signoff does so, in a folder of its own).
views: $(WORK)/final.odb
	@for file in $(SIGNOFF_OUT)/layout/final.odb $(SIGNOFF_OUT)/layout/final.v \
	  $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_OUT)/parasitics/$(word 2,$(subst :, ,$(corner))).spef); do \
	  if [ ! -s $$file ]; then echo "VIEWS FAIL: $$file is missing, run make signoff first"; exit 1; fi; \
	  if [ $$file -ot $(WORK)/final.odb ]; then echo "VIEWS FAIL: $$file is older than the layout"; exit 1; fi; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(WORK)/final.gds $(VIEWS)/howlite.gds
	{ echo "// howlite netlist, $(VIEW_HEADER)"; cat $(SIGNOFF_OUT)/layout/final.v; } > $(VIEWS)/howlite.v
	for mode in func shift; do \
	  { echo "# howlite $$mode mode, $(VIEW_HEADER)"; cat constraints/$$mode.sdc; } \
	    > $(VIEWS)/howlite_$$mode.sdc || exit 1; \
	done
	VIEW=lef ODB=$(WORK)/final.odb OUTPUT=$(VIEWS)/howlite.lef \
	  openroad -threads $(NUM_CORES) -no_init -exit flow/views.tcl
	for pair in $(VIEW_CORNERS); do \
	  role=$${pair%%:*}; corner=$${pair#*:}; \
	  { echo "// howlite $$corner, $(VIEW_HEADER)"; cat $(SIGNOFF_OUT)/parasitics/$$corner.spef; } \
	    > $(VIEWS)/howlite_$$role.spef || exit 1; \
	  VIEW=$$role ODB=$(SIGNOFF_OUT)/layout/final.odb SDC=constraints/func.sdc \
	    SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef OUTPUT=$(VIEWS)/howlite_$$role.lib \
	    openroad -threads $(NUM_CORES) -no_init -exit flow/views.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory check-views

# Ports of the views against each other and the pin order
.PHONY: check-views
check-views:
	python3 tests/check_views.py $(VIEWS) $(PINS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_OUT     := build/signoff/howlite
SIGNOFF_EXTRACT := build/signoff/extract/howlite

# The views come first, from sign-off's own export and extraction of the
# layout in a folder of their own, so that the whole run finds them for
# its [[rebuilt]] items; run 32's whole run found none. A failure there
# leaves the whole run to report it. The project's own checks follow the
# whole run on the same layout.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
# The views and own checks run in sub-makes, which make's -o option does
# not reach: run 41's make signoff -o eco.odb restarted the first ECO
# round there. With -o, run the four steps below by hand, each with -o.
SIGNOFF_ARGS ?=
signoff: $(WORK)/final.odb
	-signoff run signoff/howlite.toml -j $(NUM_CORES) --only parasitics --out $(SIGNOFF_EXTRACT)
	-$(MAKE) --no-print-directory views SIGNOFF_OUT=$(SIGNOFF_EXTRACT)
	signoff run signoff/howlite.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); \
	  status=$$?; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

# Every own check runs, and the target fails at the end if any failed; the
# name of each failed check is printed
own-checks: $(WORK)/final.odb
	@failed=""; \
	ODB=$(WORK)/final.odb FLOORPLAN_REPORT=$(WORK)/reports/ihp-sg13g2/howlite/base/floorplan_size.rpt \
	  openroad -no_init -exit flow/check_floorplan.tcl || failed="$$failed floorplan"; \
	ODB=$(WORK)/final.odb openroad -no_init -exit flow/window_distance.tcl || failed="$$failed window_distance"; \
	for corner in slow fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	  CORNER=$$corner ODB=$(WORK)/final.odb SDC=constraints/func.sdc \
	    SPEF=$(SIGNOFF_OUT)/parasitics/$$spef.spef \
	    openroad -no_init -exit flow/clock_report.tcl || failed="$$failed clock_report_$$corner"; \
	done; \
	bash tests/scan_shift.sh $(WORK)/final.v $(WORK)/logs/ihp-sg13g2/howlite/base/3_3_place_gp.log \
	  || failed="$$failed scan_shift"; \
	bash tests/four_state.sh $(WORK)/final.v || failed="$$failed four_state"; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# The global-route estimate against sign-off's extraction of the final
# layout, on the 100 worst sign-off endpoints at the slow corner. The
# extraction is read with the database that sign-off exported, whose net
# names are those of its SPEF; the estimate needs the flow's global routes.
ESTIMATE_ENDPOINTS ?= 5000
estimate-check: $(WORK)/final.odb
	@test -s $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef || \
	  { echo "ESTIMATE CHECK FAIL: no sign-off SPEF, run make signoff first"; exit 1; }
	mkdir -p $(WORK)/reports/estimate
	ESTIMATE=global_routing ODB=$(WORK)/final.odb SDC=constraints/func.sdc ENDPOINTS=$(ESTIMATE_ENDPOINTS) \
	  OUTPUT=$(WORK)/reports/estimate/global_routing.rpt openroad -no_init -exit flow/estimate_check.tcl
	ODB=$(SIGNOFF_OUT)/layout/final.odb SDC=constraints/func.sdc ENDPOINTS=$(ESTIMATE_ENDPOINTS) \
	  SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  OUTPUT=$(WORK)/reports/estimate/extracted.rpt openroad -no_init -exit flow/estimate_check.tcl
	python3 flow/estimate_check.py $(WORK)/reports/estimate/global_routing.rpt \
	  $(WORK)/reports/estimate/extracted.rpt 100 0.3

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

checks: $(WORK)/place.odb
	ODB=$(WORK)/place.odb FLOORPLAN_REPORT=$(WORK)/reports/ihp-sg13g2/howlite/base/floorplan_size.rpt \
	  openroad -no_init -exit flow/check_floorplan.tcl
	ODB=$(WORK)/place.odb openroad -no_init -exit flow/window_distance.tcl

# The pin order file must be the generator's output for the current RTL
pin-order:
	python3 flow/gen_pin_order.py --check

image: $(WORK)/place.odb
	ODB=$(WORK)/place.odb IMAGE=$(WORK)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/layout_image.tcl

# Shift through every chain of the placed netlist
scan-shift: $(WORK)/place.odb
	ODB=$(WORK)/place.odb NETLIST=$(WORK)/place.v openroad -no_init -exit flow/write_netlist.tcl
	bash tests/scan_shift.sh $(WORK)/place.v $(WORK)/logs/ihp-sg13g2/howlite/base/3_3_place_gp.log

ci:
	bash tests/ci.sh

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/objects $(WORK)/reports $(STAMPS) $(WORK)/*.odb
