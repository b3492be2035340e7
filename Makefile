# ----------------------------------------------------------------------
# Makefile    implementation flow of the bank partition and the top
# ----------------------------------------------------------------------

THREADS  ?= 4
PYTHON   ?= python3

STAGE    := flow/stage.sh
OPENROAD := openroad -no_splash -threads $(THREADS) -exit
STA      := sta -no_splash -threads $(THREADS) -exit
YOSYS    := yosys

# A layout stage's result can depend on its thread count, so the stages
# that build the layouts run at pinned counts, those of the recorded
# runs; THREADS sets the rest (checks, images, the flavour repair, the
# final stage, the top's views and sign-off). The top's detailed routes
# take up to 28 GB at 14 threads.
BANK_THREADS       := 8
TOP_PLACE_THREADS  := 9
TOP_ROUTE_THREADS  := 14
TOP_RESIZE_THREADS := 10
openroad_at = openroad -no_splash -threads $(1) -exit

# RTL file lists come from the design descriptions
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# ----------------------------------------------------------------------
# Bank partition
# ----------------------------------------------------------------------

BANK         ?= build/mcs_bank
BANK_PARAMS  ?=
bank_rtl     := $(call rtl_files,designs/mcs_bank.json)
bank_env     := DESIGN=mcs_bank BUILD_DIR=$(BANK)
bank_scripts := flow/setup.tcl flow/mcs_bank_config.tcl
bank_sdc     := constraints/mcs_bank_func.sdc constraints/mcs_bank_shift.sdc constraints/mcs_bank_common.sdc

.PHONY: bank-synth bank-floorplan bank-pdn bank-place bank-cts bank-groute bank-droute bank-fill bank-eco bank-final bank-views \
        bank-route-image bank-image bank-checks bank-abstract bank

bank-synth:
	@$(STAGE) $(BANK)/.stamps/1_synth $(BANK)/logs/1_synth.log \
	    "flow/synth.tcl designs/mcs_bank.json $(bank_rtl)" "$(BANK)/1_synth.v" \
	    "params=$(BANK_PARAMS)" \
	    env DESIGN=mcs_bank OUT_DIR=$(BANK) THREADS=$(BANK_THREADS) \
	        RTL_FILES="$(bank_rtl)" PARAMS="$(BANK_PARAMS)" \
	        $(YOSYS) -c flow/synth.tcl

bank-floorplan: bank-synth
	@$(STAGE) $(BANK)/.stamps/2_floorplan $(BANK)/logs/2_floorplan.log \
	    "flow/bank_floorplan.tcl flow/scan.tcl flow/pins.tcl $(bank_scripts) $(bank_sdc) $(BANK)/1_synth.v" \
	    "$(BANK)/2_floorplan.odb" "" \
	    env $(bank_env) $(call openroad_at,$(BANK_THREADS)) flow/bank_floorplan.tcl

bank-pdn: bank-floorplan
	@$(STAGE) $(BANK)/.stamps/3_pdn $(BANK)/logs/3_pdn.log \
	    "flow/bank_pdn.tcl $(bank_scripts) $(bank_sdc) $(BANK)/2_floorplan.odb" \
	    "$(BANK)/3_pdn.odb" "" \
	    env $(bank_env) $(call openroad_at,$(BANK_THREADS)) flow/bank_pdn.tcl

bank-place: bank-pdn
	@$(STAGE) $(BANK)/.stamps/4_place $(BANK)/logs/4_place.log \
	    "flow/place.tcl flow/scan.tcl $(bank_scripts) $(bank_sdc) $(BANK)/3_pdn.odb" \
	    "$(BANK)/4_place.odb" "" \
	    env $(bank_env) $(call openroad_at,$(BANK_THREADS)) flow/place.tcl

bank-cts: bank-place
	@$(STAGE) $(BANK)/.stamps/5_cts $(BANK)/logs/5_cts.log \
	    "flow/cts.tcl flow/mcs_bank_clock.tcl flow/scan.tcl $(bank_scripts) $(bank_sdc) $(BANK)/4_place.odb" \
	    "$(BANK)/5_cts.odb" "" \
	    env $(bank_env) $(call openroad_at,$(BANK_THREADS)) flow/cts.tcl

bank-groute: bank-cts
	@$(STAGE) $(BANK)/.stamps/5_1_groute $(BANK)/logs/5_1_groute.log \
	    "flow/groute.tcl $(bank_scripts) $(bank_sdc) $(BANK)/5_cts.odb" \
	    "$(BANK)/5_1_groute.odb" "" \
	    env $(bank_env) $(call openroad_at,$(BANK_THREADS)) flow/groute.tcl

bank-droute: bank-groute
	@$(STAGE) $(BANK)/.stamps/5_2_droute $(BANK)/logs/5_2_droute.log \
	    "flow/droute.tcl $(bank_scripts) $(BANK)/5_1_groute.odb" \
	    "$(BANK)/5_2_droute.odb" "" \
	    env $(bank_env) $(call openroad_at,$(BANK_THREADS)) flow/droute.tcl

bank-fill: bank-droute
	@$(STAGE) $(BANK)/.stamps/5_3_fill $(BANK)/logs/5_3_fill.log \
	    "flow/fill.tcl $(bank_scripts) $(BANK)/5_2_droute.odb" \
	    "$(BANK)/5_3_fill.odb $(BANK)/5_3_fill.spef" "" \
	    env $(bank_env) $(call openroad_at,$(BANK_THREADS)) flow/fill.tcl

# Hold repair on the routed database
bank-eco: bank-fill
	@$(STAGE) $(BANK)/.stamps/5_4_eco $(BANK)/logs/5_4_eco.log \
	    "flow/eco.sh flow/eco.tcl flow/reroute.tcl $(bank_scripts) $(bank_sdc) $(BANK)/5_3_fill.odb $(BANK)/5_3_fill.spef" \
	    "$(BANK)/5_4_eco.odb" "" \
	    env $(bank_env) flow/eco.sh $(call openroad_at,$(BANK_THREADS)) flow/eco.tcl

bank-final: bank-eco
	@$(STAGE) $(BANK)/.stamps/6_final $(BANK)/logs/6_final.log \
	    "flow/final.tcl $(bank_scripts) $(bank_sdc) $(BANK)/5_4_eco.odb" \
	    "$(BANK)/6_final.odb $(BANK)/6_final.def $(BANK)/6_final.v $(BANK)/6_final.spef" "" \
	    env $(bank_env) $(call openroad_at,$(BANK_THREADS)) flow/final.tcl
	@$(STAGE) $(BANK)/.stamps/6_final_gds $(BANK)/logs/6_final_gds.log \
	    "flow/gds.sh $(BANK)/6_final.def" "$(BANK)/6_final.gds" "" \
	    flow/gds.sh mcs_bank $(BANK)

# Timing views, one corner a session
bank-views: bank-final
	@for corner in ss tt ff; do \
	    $(STAGE) $(BANK)/.stamps/6_views_$$corner $(BANK)/logs/6_views_$$corner.log \
	        "flow/views.tcl $(bank_scripts) $(bank_sdc) $(BANK)/6_final.odb $(BANK)/6_final.spef" \
	        "$(BANK)/mcs_bank_$$corner.lib" "" \
	        env $(bank_env) VIEW_CORNER=$$corner $(call openroad_at,$(BANK_THREADS)) flow/views.tcl || exit 1; \
	done

bank-route-image: bank-final
	@$(STAGE) $(BANK)/.stamps/6_final_image $(BANK)/logs/6_final_image.log \
	    "flow/image.tcl $(bank_scripts) $(BANK)/6_final.odb" "$(BANK)/reports/6_final.png" "" \
	    env $(bank_env) STAGE_DB=6_final $(OPENROAD) flow/image.tcl

bank-image: bank-place
	@$(STAGE) $(BANK)/.stamps/4_place_image $(BANK)/logs/4_place_image.log \
	    "flow/image.tcl $(bank_scripts) $(BANK)/4_place.odb" "$(BANK)/reports/4_place.png" "" \
	    env $(bank_env) STAGE_DB=4_place $(OPENROAD) flow/image.tcl

bank-checks: bank-place
	@for mode in func shift; do \
	    $(STAGE) $(BANK)/.stamps/4_place_checks_$$mode $(BANK)/logs/4_place_checks_$$mode.log \
	        "flow/checks.tcl $(bank_scripts) $(bank_sdc) $(BANK)/4_place.odb" "" "" \
	        env $(bank_env) STAGE_DB=4_place CHECK_MODE=$$mode $(OPENROAD) flow/checks.tcl || exit 1; \
	done
	@$(STAGE) $(BANK)/.stamps/4_place_floorplan_check $(BANK)/logs/4_place_floorplan_check.log \
	    "scripts/check_floorplan.tcl flow/mcs_bank_config.tcl $(BANK)/4_place.odb" "" "" \
	    env CHECK_DB=$(BANK)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Early views of the placed bank for CI; bank-views replaces them.
# They share the final views' names, so they are not written once the
# final views stand, since those would then count as current.
bank-abstract: bank-place
	@if [ -f $(BANK)/.stamps/6_views_ss ]; then echo "4_place_abstract: final views stand, stage skipped"; exit 0; fi; \
	for corner in ss tt ff; do \
	    $(STAGE) $(BANK)/.stamps/4_place_abstract_$$corner $(BANK)/logs/4_place_abstract_$$corner.log \
	        "flow/abstract.tcl $(bank_scripts) $(bank_sdc) $(BANK)/4_place.odb" \
	        "$(BANK)/mcs_bank_$$corner.lib" "" \
	        env $(bank_env) STAGE_DB=4_place VIEW_CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; \
	done

bank: bank-checks bank-image bank-abstract

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

TOP          ?= build/mcs_top
top_rtl      := $(call rtl_files,design.json)
top_env      := DESIGN=mcs_top BUILD_DIR=$(TOP) BLOCK_LEFS=$(BANK)/mcs_bank.lef BLOCK_LIBS=$(BANK)/mcs_bank_ss.lib \
                BLOCK_LATENCY=$(BANK)/mcs_bank_clock.txt
top_scripts  := flow/setup.tcl flow/mcs_top_config.tcl
top_sdc      := constraints/mcs_top_func.sdc constraints/mcs_top_shift.sdc constraints/mcs_top_common.sdc
bank_views   := $(BANK)/mcs_bank.lef $(BANK)/mcs_bank_ss.lib $(BANK)/mcs_bank_tt.lib $(BANK)/mcs_bank_ff.lib \
                $(BANK)/mcs_bank_clock.txt

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-groute top-droute top-fill top-eco top-resize top-flavour top-trim top-final top-views top-route-image \
        top-image top-checks top

# The bank is a black box here; its LEF and timing model stand in for it
# from the floorplan on.
top-synth:
	@$(STAGE) $(TOP)/.stamps/1_synth $(TOP)/logs/1_synth.log \
	    "flow/synth.tcl design.json $(top_rtl)" "$(TOP)/1_synth.v" "blackboxes=mcs_bank" \
	    env DESIGN=mcs_top OUT_DIR=$(TOP) THREADS=$(BANK_THREADS) BLACKBOXES=mcs_bank \
	        RTL_FILES="$(top_rtl)" \
	        $(YOSYS) -c flow/synth.tcl

top-floorplan: top-synth bank-views
	@$(STAGE) $(TOP)/.stamps/2_floorplan $(TOP)/logs/2_floorplan.log \
	    "flow/top_floorplan.tcl flow/mcs_top_groups.tcl flow/scan.tcl flow/pins.tcl $(top_scripts) $(top_sdc) $(TOP)/1_synth.v $(bank_views)" \
	    "$(TOP)/2_floorplan.odb" "" \
	    env $(top_env) $(call openroad_at,$(BANK_THREADS)) flow/top_floorplan.tcl

top-pdn: top-floorplan
	@$(STAGE) $(TOP)/.stamps/3_pdn $(TOP)/logs/3_pdn.log \
	    "flow/top_pdn.tcl $(top_scripts) $(top_sdc) $(TOP)/2_floorplan.odb $(bank_views)" \
	    "$(TOP)/3_pdn.odb" "" \
	    env $(top_env) $(call openroad_at,$(TOP_PLACE_THREADS)) flow/top_pdn.tcl

top-place: top-pdn
	@$(STAGE) $(TOP)/.stamps/4_place $(TOP)/logs/4_place.log \
	    "flow/place.tcl flow/ports.tcl flow/scan.tcl $(top_scripts) $(top_sdc) $(TOP)/3_pdn.odb $(bank_views)" \
	    "$(TOP)/4_place.odb" "" \
	    env $(top_env) $(call openroad_at,$(TOP_PLACE_THREADS)) flow/place.tcl

top-cts: top-place
	@$(STAGE) $(TOP)/.stamps/5_cts $(TOP)/logs/5_cts.log \
	    "flow/cts.tcl flow/mcs_top_clock.tcl flow/scan.tcl $(top_scripts) $(top_sdc) $(TOP)/4_place.odb $(bank_views)" \
	    "$(TOP)/5_cts.odb" "" \
	    env $(top_env) $(call openroad_at,$(TOP_PLACE_THREADS)) flow/cts.tcl

top-groute: top-cts
	@$(STAGE) $(TOP)/.stamps/5_1_groute $(TOP)/logs/5_1_groute.log \
	    "flow/groute.tcl flow/mcs_top_route.tcl $(top_scripts) $(top_sdc) $(TOP)/5_cts.odb $(bank_views)" \
	    "$(TOP)/5_1_groute.odb" "" \
	    env $(top_env) $(call openroad_at,$(TOP_PLACE_THREADS)) flow/groute.tcl

top-droute: top-groute
	@$(STAGE) $(TOP)/.stamps/5_2_droute $(TOP)/logs/5_2_droute.log \
	    "flow/droute.tcl $(top_scripts) $(TOP)/5_1_groute.odb $(bank_views)" \
	    "$(TOP)/5_2_droute.odb" "" \
	    env $(top_env) $(call openroad_at,$(TOP_ROUTE_THREADS)) flow/droute.tcl

top-fill: top-droute
	@$(STAGE) $(TOP)/.stamps/5_3_fill $(TOP)/logs/5_3_fill.log \
	    "flow/fill.tcl $(top_scripts) $(TOP)/5_2_droute.odb $(bank_views)" \
	    "$(TOP)/5_3_fill.odb $(TOP)/5_3_fill.spef" "" \
	    env $(top_env) $(call openroad_at,$(TOP_ROUTE_THREADS)) flow/fill.tcl

# Hold repair on the routed database
top-eco: top-fill
	@$(STAGE) $(TOP)/.stamps/5_4_eco $(TOP)/logs/5_4_eco.log \
	    "flow/eco.sh flow/eco.tcl flow/reroute.tcl $(top_scripts) $(top_sdc) $(TOP)/5_3_fill.odb $(TOP)/5_3_fill.spef $(bank_views)" \
	    "$(TOP)/5_4_eco.odb" "" \
	    env $(top_env) flow/eco.sh $(call openroad_at,$(TOP_ROUTE_THREADS)) flow/eco.tcl

# Second routed repair, on the extraction of the first: drivers sized,
# and split only where the widest still misses slew
top-resize: top-eco
	@$(STAGE) $(TOP)/.stamps/5_5_resize $(TOP)/logs/5_5_resize.log \
	    "flow/resize.sh flow/extract.tcl flow/resize.tcl flow/reroute.tcl flow/mcs_top_route.tcl $(top_scripts) $(top_sdc) $(TOP)/5_4_eco.odb $(bank_views)" \
	    "$(TOP)/5_5_resize.odb" "" \
	    env $(top_env) flow/resize.sh $(call openroad_at,$(TOP_RESIZE_THREADS))

# Threshold-flavour repair, chosen by flat timing: top cells on paths that
# the bank's views judge too well are swapped to a faster flavour of the
# same footprint, so no wire changes
top-flavour: top-resize bank-final
	@$(STAGE) $(TOP)/.stamps/5_6_flavour $(TOP)/logs/5_6_flavour.log \
	    "flow/flavour.sh flow/flavour.tcl flow/flavour_paths.tcl scripts/flat_design.tcl flow/extract.tcl $(top_scripts) $(top_sdc) $(TOP)/5_5_resize.odb $(bank_views) $(BANK)/6_final.v $(BANK)/6_final.spef" \
	    "$(TOP)/5_6_flavour.odb" "" \
	    env $(top_env) BANK_DIR=$(BANK) STA="$(STA)" flow/flavour.sh $(OPENROAD)

# Port-skew and flat-hold trim: clock buffers above early port registers
# swapped to a slower flavour, and delay buffers where flat timing reads
# hold under the floor
top-trim: top-flavour bank-final
	@$(STAGE) $(TOP)/.stamps/5_7_trim $(TOP)/logs/5_7_trim.log \
	    "flow/trim.sh flow/trim.tcl flow/trim_paths.tcl flow/reroute.tcl flow/mcs_top_route.tcl scripts/flat_design.tcl $(top_scripts) $(top_sdc) $(TOP)/5_6_flavour.odb $(TOP)/5_5_resize.spef $(bank_views) $(BANK)/6_final.v $(BANK)/6_final.spef" \
	    "$(TOP)/5_7_trim.odb" "" \
	    env $(top_env) BANK_DIR=$(BANK) STA="$(STA)" flow/trim.sh $(call openroad_at,$(TOP_ROUTE_THREADS))

top-final: top-trim bank-final
	@$(STAGE) $(TOP)/.stamps/6_final $(TOP)/logs/6_final.log \
	    "flow/final.tcl $(top_scripts) $(top_sdc) $(TOP)/5_7_trim.odb $(bank_views)" \
	    "$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef" "FINAL_SOURCE=5_7_trim" \
	    env $(top_env) FINAL_SOURCE=5_7_trim $(OPENROAD) flow/final.tcl
	@$(STAGE) $(TOP)/.stamps/6_final_gds $(TOP)/logs/6_final_gds.log \
	    "flow/gds.sh $(TOP)/6_final.def $(BANK)/6_final.gds $(BANK)/mcs_bank.lef" "$(TOP)/6_final.gds" "" \
	    env BLOCK_LEFS=$(BANK)/mcs_bank.lef flow/gds.sh mcs_top $(TOP) $(BANK)/6_final.gds

# Hand-off views of the top, one corner a session
top-views: top-final
	@for corner in ss tt ff; do \
	    $(STAGE) $(TOP)/.stamps/6_views_$$corner $(TOP)/logs/6_views_$$corner.log \
	        "flow/views.tcl flow/mcs_top_views.tcl flow/clock_latency.tcl $(top_scripts) $(top_sdc) $(TOP)/6_final.odb $(TOP)/6_final.spef $(bank_views)" \
	        "$(TOP)/mcs_top_$$corner.lib" "" \
	        env $(top_env) VIEW_CORNER=$$corner $(OPENROAD) flow/mcs_top_views.tcl || exit 1; \
	done

top-route-image: top-final
	@$(STAGE) $(TOP)/.stamps/6_final_image $(TOP)/logs/6_final_image.log \
	    "flow/image.tcl flow/mcs_top_image.tcl $(top_scripts) $(TOP)/6_final.odb $(bank_views)" "$(TOP)/reports/6_final.png" "" \
	    env $(top_env) STAGE_DB=6_final $(OPENROAD) flow/image.tcl

top-image: top-place
	@$(STAGE) $(TOP)/.stamps/4_place_image $(TOP)/logs/4_place_image.log \
	    "flow/image.tcl $(top_scripts) $(TOP)/4_place.odb $(bank_views)" "$(TOP)/reports/4_place.png" "" \
	    env $(top_env) STAGE_DB=4_place $(OPENROAD) flow/image.tcl

top-checks: top-place
	@for mode in func shift; do \
	    $(STAGE) $(TOP)/.stamps/4_place_checks_$$mode $(TOP)/logs/4_place_checks_$$mode.log \
	        "flow/checks.tcl $(top_scripts) $(top_sdc) $(TOP)/4_place.odb $(bank_views)" "" "" \
	        env $(top_env) STAGE_DB=4_place CHECK_MODE=$$mode $(OPENROAD) flow/checks.tcl || exit 1; \
	done

top: top-checks top-image

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

.PHONY: bank-signoff top-signoff signoff

# The bank's sign-off run and checks go beside the top's build, at a thread
# count that leaves the top's placement its own.
BANK_SIGNOFF_THREADS := 5

bank-signoff: bank-views bank-route-image
	@THREADS=$(BANK_SIGNOFF_THREADS) scripts/signoff.sh bank

top-signoff: top-views top-route-image bank-signoff
	@THREADS=$(THREADS) scripts/signoff.sh top

# Exits 0 only when both levels give SIGNOFF PASS and every own check passes
signoff: bank-signoff top-signoff
	@scripts/signoff.sh verdict

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

.PHONY: ci-flow

ci-flow: bank-checks bank-abstract

.PHONY: ci

ci:
	@THREADS=$(THREADS) scripts/ci.sh

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# HANDOFF_RUN and HANDOFF_COMMIT name the run that built BANK and TOP and
# its commit, SIGNOFF_RUN and SIGNOFF_COMMIT those of the sign-off output
# where it was made apart. The manifest gives each file's own.
HANDOFF_DIR    ?= build/handoff
SIGNOFF_DIR    ?= $(dir $(BANK))signoff
handoff_stamps := $(HANDOFF_DIR)/.stamps
handoff_logs   := $(HANDOFF_DIR)/logs
handoff_work   := $(HANDOFF_DIR)/.work
peak_dir       := $(handoff_work)/peak

.PHONY: handoff-run handoff-bank handoff-top handoff-peak-ir handoff

handoff-run:
	@if [ -z "$(HANDOFF_RUN)" ] || ! git rev-parse -q --verify "$(HANDOFF_COMMIT)^{commit}" > /dev/null; then \
	    echo "handoff: name the run that built BANK and TOP and its commit, as HANDOFF_RUN=017 HANDOFF_COMMIT=a901862" >&2; \
	    exit 1; \
	fi

# Each mode and corner: one session writes the SDC from the project's,
# another times the written file alone. $(1) level, $(2) build folder,
# $(3) environment, $(4) inputs besides the database and SPEF
define handoff_level
	@for mode in func shift; do for corner in ss tt ff; do \
	    name=$(1)_$${mode}_$$corner; \
	    sdc=$(HANDOFF_DIR)/$(1)/sdc/$$name.sdc; \
	    figures=$(handoff_work)/$$name.figures; \
	    $(STAGE) $(handoff_stamps)/$$name.sdc $(handoff_logs)/$$name.sdc.log \
	        "flow/handoff_sdc.tcl $(4) $(2)/6_final.odb $(2)/6_final.spef" "$$sdc $$figures" "" \
	        env $(3) MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$$sdc HANDOFF_FIGURES=$$figures \
	            $(OPENROAD) flow/handoff_sdc.tcl || exit 1; \
	    $(STAGE) $(handoff_stamps)/$$name.timing $(handoff_logs)/$$name.timing.log \
	        "flow/handoff_timing.tcl $(4) $(2)/6_final.odb $(2)/6_final.spef $$sdc $$figures" \
	        "$(HANDOFF_DIR)/$(1)/timing/$$name.rpt" "" \
	        env $(3) MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$$sdc HANDOFF_FIGURES=$$figures \
	            HANDOFF_REPORT=$(HANDOFF_DIR)/$(1)/timing/$$name.rpt $(OPENROAD) flow/handoff_timing.tcl || exit 1; \
	done; done
	@$(STAGE) $(handoff_stamps)/$(1).netlist $(handoff_logs)/$(1).netlist.log \
	    "flow/handoff_netlist.tcl flow/$(1)_config.tcl $(2)/6_final.odb" \
	    "$(HANDOFF_DIR)/$(1)/netlist/$(1).v $(HANDOFF_DIR)/$(1)/netlist/$(1)_physical.v $(HANDOFF_DIR)/$(1)/grid/$(1)_grid.txt" "" \
	    env $(3) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1) $(OPENROAD) flow/handoff_netlist.tcl
	@$(STAGE) $(handoff_stamps)/$(1).ports $(handoff_logs)/$(1).ports.log \
	    "flow/handoff_ports.tcl flow/clock_latency.tcl $(4) $(2)/6_final.odb $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/sdc/$(1)_func_ss.sdc" \
	    "$(handoff_work)/$(1)_ports_ss.tsv" "" \
	    env $(3) PORTS_SDC=$(HANDOFF_DIR)/$(1)/sdc/$(1)_func_ss.sdc PORTS_OUT=$(handoff_work)/$(1)_ports_ss.tsv \
	        $(OPENROAD) flow/handoff_ports.tcl
endef

handoff-bank: handoff-run bank-views
	$(call handoff_level,mcs_bank,$(BANK),$(bank_env),$(bank_scripts) $(bank_sdc))

handoff-top: handoff-run top-views
	$(call handoff_level,mcs_top,$(TOP),$(top_env),$(top_scripts) $(top_sdc) $(bank_views))

# Static drop at the peak workload, on the sign-off window's power
handoff-peak-ir: handoff-run bank-views top-views
	@$(STAGE) $(handoff_stamps)/peak_power_bank $(handoff_logs)/peak_power_bank.log \
	    "scripts/peak_power.tcl constraints/mcs_bank_func.sdc $(BANK)/6_final.odb $(BANK)/6_final.spef" \
	    "$(peak_dir)/power/mcs_bank/exchange_instances.tsv" "" \
	    env PEAK_LEVEL=bank PEAK_DB=$(BANK)/6_final.odb PEAK_POWER_OUT=$(peak_dir)/power/mcs_bank \
	        $(OPENROAD) scripts/peak_power.tcl
	@$(STAGE) $(handoff_stamps)/peak_ir_bank $(handoff_logs)/peak_ir_bank.log \
	    "scripts/peak_ir.tcl signoff/mcs_bank.toml $(BANK)/6_final.odb $(SIGNOFF_DIR)/mcs_bank/report.json \
	     $(SIGNOFF_DIR)/mcs_bank/power/instances.tsv $(peak_dir)/power/mcs_bank/exchange_instances.tsv" \
	    "$(peak_dir)/mcs_bank/report.txt" "" \
	    env PEAK_LEVEL=bank PEAK_DB=$(BANK)/6_final.odb PEAK_SIGNOFF=$(SIGNOFF_DIR)/mcs_bank \
	        PEAK_EXCHANGE=$(peak_dir)/power/mcs_bank/exchange_instances.tsv PEAK_IR_OUT=$(peak_dir)/mcs_bank \
	        $(OPENROAD) scripts/peak_ir.tcl
	@$(STAGE) $(handoff_stamps)/peak_power_top $(handoff_logs)/peak_power_top.log \
	    "scripts/peak_power.tcl constraints/mcs_top_func.sdc $(TOP)/6_final.odb $(TOP)/6_final.spef $(BANK)/mcs_bank_tt.lib" \
	    "$(peak_dir)/power/mcs_top/exchange_instances.tsv" "" \
	    env PEAK_LEVEL=top PEAK_DB=$(TOP)/6_final.odb BANK_LIB=$(BANK)/mcs_bank_tt.lib \
	        PEAK_POWER_OUT=$(peak_dir)/power/mcs_top $(OPENROAD) scripts/peak_power.tcl
	@$(STAGE) $(handoff_stamps)/peak_ir_top $(handoff_logs)/peak_ir_top.log \
	    "scripts/peak_ir.tcl flow/mcs_top_config.tcl signoff/mcs_top_bumps.toml $(TOP)/6_final.odb \
	     $(SIGNOFF_DIR)/mcs_top/report.json $(SIGNOFF_DIR)/mcs_top/power/instances.tsv $(SIGNOFF_DIR)/mcs_bank/report.json \
	     $(peak_dir)/mcs_bank/peak_instances.tsv $(peak_dir)/power/mcs_top/exchange_instances.tsv" \
	    "$(peak_dir)/mcs_top/report.txt" "" \
	    env PEAK_LEVEL=top PEAK_DB=$(TOP)/6_final.odb PEAK_SIGNOFF=$(SIGNOFF_DIR)/mcs_top \
	        PEAK_BANK_SIGNOFF=$(SIGNOFF_DIR)/mcs_bank PEAK_BANK_IR=$(peak_dir)/mcs_bank/peak_instances.tsv \
	        PEAK_EXCHANGE=$(peak_dir)/power/mcs_top/exchange_instances.tsv PEAK_BUMPS=signoff/mcs_top_bumps.toml \
	        PEAK_IR_OUT=$(peak_dir)/mcs_top $(OPENROAD) scripts/peak_ir.tcl

# Copies, the comparison with sign-off, the views check and the manifest
handoff: handoff-bank handoff-top handoff-peak-ir
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
	    SIGNOFF_DIR=$(SIGNOFF_DIR) SIGNOFF_RUN=$(SIGNOFF_RUN) SIGNOFF_COMMIT=$(SIGNOFF_COMMIT) \
	    BANK=$(BANK) TOP=$(TOP) scripts/handoff.sh
