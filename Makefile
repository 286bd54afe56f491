DESIGN := nlc
DEPTH ?= 3
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILE := constraints/nlc_func.sdc
SDC_ARRIVAL := /opt/signoff/sdc.tcl
MACROS := fakeram_256x64 fakeram_32x46

export DEPTH BUILD_DIR RTL_FILES SDC_FILE MACROS

# release 1.1, an ECO on the routed 1.0 design, in a folder of its own
ECO := nlc_eco1
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/$(ECO).patch
ECO_BASE := $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) $(wildcard tests/cases/*.*) design.json
ECO_CONFIG := signoff/$(ECO).toml

export ECO_DIR

.DEFAULT_GOAL := all
include tools/tools.mk

LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
SETTINGS := flow/settings.tcl tools/hooks.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place detail equiv early checks image clean signoff ci model bench views FORCE

all: detail

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb
place: $(BUILD_DIR)/5_gpl.odb
detail: $(BUILD_DIR)/6_dpl.odb

# stamps
# a stage is redone only when the content of its inputs or settings changes.
# Each stamp holds their hashes and is rewritten only when they differ. CI's
# steps side by side check the same stamps, so each writes a file of its own
# and renames it over the stamp
define stamp
@mkdir -p $(@D) $(LOG_DIR) $(REPORT_DIR)
@new=$@.new.$$$$; { printf '%s\n' $(2) "$(TOOL_VERSIONS)"; sha256sum $(1); } > $$new && \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
# 1.0 to 1.4.1 are built at DEPTH 3 and 2.0 at DEPTH 2, each in a make whose
# command line sets DEPTH for every target, so a stamp refuses the other depth
depth_3_only = $(if $(filter 3,$(DEPTH)),,$(error $@: 1.0 to 1.4.1 are synthesized at DEPTH 3, not $(DEPTH)))
depth_2_only = $(if $(filter 2,$(DEPTH)),,$(error $@: 2.0 is synthesized at DEPTH 2, not $(DEPTH)))

$(BUILD_DIR)/1_synth.stamp: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl FORCE
	$(depth_3_only)
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SDC_ARRIVAL) tools/synth.tcl,DEPTH=$(DEPTH) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(call run_synth,$@,$(REPORT_DIR)/1_synth,$(LOG_DIR)/1_synth.log)

# layout stages, each from the checkpoint before it
define stage
$(BUILD_DIR)/$(1).stamp: $(2) flow/$(3).tcl $(SETTINGS) $(4) FORCE
	$$(call stamp,$(2) flow/$(3).tcl $(SETTINGS) $(4))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	$$(call run_pnr,flow/$(3).tcl,$(LOG_DIR)/$(1).log)
endef

$(eval $(call stage,2_floorplan,$(BUILD_DIR)/1_synth.v,floorplan,flow/nlc.pins))
$(eval $(call stage,3_pdn,$(BUILD_DIR)/2_floorplan.odb,pdn,))
$(eval $(call stage,4_scan,$(BUILD_DIR)/3_pdn.odb,scan,))
$(eval $(call stage,5_gpl,$(BUILD_DIR)/4_scan.odb,place,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call stage,6_dpl,$(BUILD_DIR)/5_gpl.odb,detail,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call stage,7_stitch,$(BUILD_DIR)/6_dpl.odb,stitch,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call stage,8_cts,$(BUILD_DIR)/7_stitch.odb,cts,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call stage,9_grt,$(BUILD_DIR)/8_cts.odb,route_global,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call stage,10_route,$(BUILD_DIR)/9_grt.odb,route,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call stage,final,$(BUILD_DIR)/10_route.odb,fill,$(SDC_FILE) $(SDC_ARRIVAL)))

.PHONY: stitch cts grt route final gds clock_skew gated_hold ir_ff

stitch: $(BUILD_DIR)/7_stitch.odb
cts: $(BUILD_DIR)/8_cts.odb
grt: $(BUILD_DIR)/9_grt.odb
route: $(BUILD_DIR)/10_route.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# layout stream of the filled design, with the kit's cell layouts
TECHNOLOGY_FILE := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(BUILD_DIR)/final_gds.stamp: $(BUILD_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,$(BUILD_DIR)/final.def $(BUILD_DIR)/final.views flow/gds.py $(TECHNOLOGY_FILE),$(shell klayout -v))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final_gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD_DIR)/final.def -rd views=$(BUILD_DIR)/final.views \
	  -rd technology_file=$(TECHNOLOGY_FILE) -rd gds_file=$@ > $(LOG_DIR)/final_gds.log 2>&1 || { tail -20 $(LOG_DIR)/final_gds.log; exit 1; }

# own measurement of the clock trees on the routed design
clock_skew: $(BUILD_DIR)/final.odb
	@$(call run_check,scripts/clock_skew.tcl,$(LOG_DIR)/$@.log)

# own hold measurement at FF into the registers behind clock gates, in shift
# beside func
gated_hold: $(BUILD_DIR)/final.odb
	@$(call run_check,scripts/gated_hold.tcl,$(LOG_DIR)/$@.log)

# own static drop of both rails at FF, fed where sign-off feeds them
ir_ff: $(BUILD_DIR)/final.odb
	@$(call run_check,scripts/ir_ff.tcl,$(LOG_DIR)/$@.log)

# netlist of the placed design
$(BUILD_DIR)/6_dpl.v: $(BUILD_DIR)/6_dpl.odb flow/netlist.tcl $(SETTINGS)
	$(call run_pnr,flow/netlist.tcl,$(LOG_DIR)/6_dpl_netlist.log)

# equivalence of the placed netlist with the RTL
equiv: $(BUILD_DIR)/6_dpl.v
	$(call run_equiv,$<,$(BUILD_DIR),$(LOG_DIR)/equiv.log)

# netlist of the routed design
$(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb flow/final_netlist.tcl $(SETTINGS)
	$(call run_pnr,flow/final_netlist.tcl,$(LOG_DIR)/final_netlist.log)

# simulations of the routed netlist
.PHONY: scan_flush reset_xprop

SIM_DIR := $(BUILD_DIR)/sim
GATE_NETLIST ?= $(BUILD_DIR)/final.v
SIM_PLUSARGS ?=

# the kit models its cells only under their RVT names. The LVT and SLVT cells
# have the same functions, so they are simulated with renamed copies
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
RVT_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS := $(RVT_MODELS) $(foreach vt,L SL,$(patsubst $(CELL_MODEL_DIR)/%.v,$(SIM_DIR)/cells/%_$(vt).v,$(RVT_MODELS)))
SRAM_MODELS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/verilog/$(macro).v)

$(SIM_DIR)/cells/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_DIR)/cells/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# chain lengths and clocks from a stitch order, which must list every chain
# in turn, each from position 0 without a gap: $(1) order
define scan_chain_header
@mkdir -p $(@D)
@awk -F '\t' 'BEGIN { count = 0 } \
  NR == 1 { if ($$0 != "chain\tclock\tposition\tinstance") bad = bad ? bad : NR; next } \
  NF != 4 { bad = bad ? bad : NR; next } \
  $$3 == 0 { if ($$1 != count) bad = bad ? bad : NR; clock[count] = $$2; flops[count] = 0; count++ } \
  $$1 != count - 1 || $$2 != clock[$$1] || $$3 != flops[$$1] { bad = bad ? bad : NR } \
  { flops[$$1]++ } \
  END { if (bad || !count) { printf "%s: unexpected line %d\n", FILENAME, bad > "/dev/stderr"; exit 1 } \
    printf "localparam int CHAIN_COUNT = %d;\nlocalparam int CHAIN_FLOPS [CHAIN_COUNT] = %s", count, "'"'"'{"; \
    for (chain = 0; chain < count; chain++) printf "%s%d", chain ? ", " : "", flops[chain]; \
    printf "};\nlocalparam string CHAIN_CLOCK [CHAIN_COUNT] = %s", "'"'"'{"; \
    for (chain = 0; chain < count; chain++) printf "%s\"%s\"", chain ? ", " : "", clock[chain]; \
    printf "};\n" }' $(1) > $@
endef

$(BUILD_DIR)/7_stitch.chains: $(BUILD_DIR)/7_stitch.odb

$(SIM_DIR)/scan_chains.svh: $(BUILD_DIR)/7_stitch.chains
	$(call scan_chain_header,$<)

scan_flush: $(GATE_NETLIST) $(CELL_MODELS) $(SIM_DIR)/scan_chains.svh
	$(call run_gate_sim,nlc_scan_tb,$(CELL_MODELS) $(SRAM_MODELS) $(GATE_NETLIST) tb/nlc_scan_tb.sv,+incdir+$(SIM_DIR) $(SIM_PLUSARGS),flush,$(LOG_DIR)/scan_flush.log)

reset_xprop: $(GATE_NETLIST) $(CELL_MODELS)
	$(call run_gate_sim,nlc_reset_tb,$(CELL_MODELS) $(SRAM_MODELS) $(GATE_NETLIST) tb/nlc_reset_tb.sv,$(SIM_PLUSARGS),xprop,$(LOG_DIR)/reset_xprop.log)

# constraints and taps on the placed design, before routing
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

early: $(BUILD_DIR)/6_dpl.odb
	@mkdir -p $(LOG_DIR)
	$(call run_early,$(SIGNOFF_CONFIG),$(BUILD_DIR)/6_dpl.def,$(BUILD_DIR)/signoff_early,$(LOG_DIR)/early.log)

# own measurements on the placed design
CHECKS := rank_delay fanout utilization slvt_share floorplan_check scan_plan
.PHONY: $(CHECKS)

checks: $(CHECKS)

$(CHECKS): $(BUILD_DIR)/6_dpl.odb
	@$(call run_check,scripts/$@.tcl,$(LOG_DIR)/$@.log)

# layout picture of the placed design
image: $(BUILD_DIR)/6_dpl.odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/image.tcl > $(LOG_DIR)/image.log 2>&1

# picture of the routed design for the README
doc/images/nlc_routed.png: $(BUILD_DIR)/final.odb scripts/image.tcl
	IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image.tcl > $(LOG_DIR)/image_routed.log 2>&1

# placement of the routed design with its units told apart, for the
# specification
doc/images/nlc_placed_units.png: $(BUILD_DIR)/final.odb scripts/image_units.tcl
	IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image_units.tcl > $(LOG_DIR)/image_units.log 2>&1 || { tail -20 $(LOG_DIR)/image_units.log; exit 1; }

clean:
	rm -rf $(BUILD_DIR)

# tests
# CI runs them in this order and stops at the first failure
SIGNOFF_OUT := build/signoff

model:
	python3 -m unittest discover -s model -p 'test_*.py'

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/bench

# CI
# The release copies are made first, so that no two steps make one. Every
# other step then runs in a make of its own, side by side in one make, and
# waits only for the step that builds the layout it reads. Steps that read a
# layout check its stamps only, each into a file of its own. Each step keeps
# the thread count of its targets. The benches with their mutants are the
# longest chain, so the layout steps run at a lower priority and take the
# cores that the benches leave idle. 1.4 and 2.0 run their flows through the
# stitch, so that their spare inventories read the chains. 1.4.1's layout
# needs 1.4's routed database, so CI runs only the models and benches of
# 1.4.1 and 2.0.1. 2.0's synthesized netlist must be at DEPTH 2, and the
# depth check must refuse 1.2's netlist at DEPTH 3
CI_JOBS ?= 40
CI_NICE ?= nice -n 10

# wall time of a step, with its end time, in the CI log: $(1) step, $(2)
# arguments of its make, $(3) command before the make
ci_step = @start=$$(date +%s); $(3) $(MAKE) $(2); status=$$?; \
  echo "ci step [$(1)] exit $$status, $$(( $$(date +%s) - start )) s, ended $$(date -u +%T)"; exit $$status

CI_MODELS := model eco_model spare_eco1_model d2_model d2_eco1_model
CI_BENCHES := bench eco_bench lp_bench fast_bench spare_eco1_bench d2_bench d2_eco1_bench d2_eco1_capture_status_rtl
CI_LAYOUTS := detail lp_detail fast_detail spare_stitch d2_stitch
CI_READERS := checks equiv early eco_equiv lp_equiv_rtl lp_checks lp_equiv lp_early fast_checks fast_equiv fast_early \
  spare_checks spare_inventory spare_reach spare_equiv spare_early d2_depth d2_depth_probe d2_checks d2_inventory \
  d2_reach d2_equiv d2_early
CI_STEPS := $(addprefix ci-,$(CI_MODELS) $(CI_BENCHES) $(CI_LAYOUTS) $(CI_READERS))

.PHONY: ci ci_steps $(CI_STEPS)

ci:
	$(call ci_step,sources,eco_src lp_src fast_src spare_eco1_src d2_src d2_eco1_src)
	$(call ci_step,all steps side by side,-j $(CI_JOBS) --output-sync=target ci_steps)

ci_steps: $(CI_STEPS)

$(addprefix ci-,$(CI_MODELS) $(CI_BENCHES)): ci-%:
	$(call ci_step,$*,$*)

$(addprefix ci-,$(CI_LAYOUTS) $(filter-out spare_reach d2_reach,$(CI_READERS))): ci-%:
	$(call ci_step,$*,$*,$(CI_NICE))

ci-spare_reach:
	$(call ci_step,spare_reach,spare_reach CHECK_DB=$(SPARE_DIR)/6_dpl.odb,$(CI_NICE))

ci-d2_reach:
	$(call ci_step,d2_reach,d2_reach CHECK_DB=$(D2_DIR)/6_dpl.odb,$(CI_NICE))

# which layout each reader waits for. 1.4 is laid out from 1.2's synthesis,
# and the depth probe reads it
ci-checks ci-equiv ci-early: ci-detail
ci-lp_equiv_rtl ci-lp_checks ci-lp_equiv ci-lp_early ci-spare_stitch ci-d2_depth_probe: ci-lp_detail
ci-fast_checks ci-fast_equiv ci-fast_early: ci-fast_detail
ci-spare_checks ci-spare_inventory ci-spare_reach ci-spare_equiv ci-spare_early: ci-spare_stitch
ci-d2_depth ci-d2_checks ci-d2_inventory ci-d2_reach ci-d2_equiv ci-d2_early: ci-d2_stitch

# hand-off views of a release's routed block: GDS, LEF, netlist, pin order and
# scan chains, and Liberty, SPEF and the constraints of each mode at SS and FF.
# Release 1.2 is the default, RELEASE=1.3 writes those of the 1.1 GHz grade,
# RELEASE=1.4 those of 1.2 with its spare field, RELEASE=1.4.1 those of the
# metal-only change on 1.4, RELEASE=1.1 those of the ECO
# on the 1.0 database, and RELEASE=1.0 those of the signed-off 1.0 layout
# again.
# Each corner is written in a session of its own, because with both loaded the
# fast timing model takes the slow clock-to-output
RELEASE ?= 1.2

RELEASE_BUILD_1.0 := $(BUILD_DIR)
RELEASE_CHAINS_1.0 := $(BUILD_DIR)/7_stitch.chains
RELEASE_SIGNOFF_1.0 := $(SIGNOFF_OUT)/full
RELEASE_BUILD_1.1 := build/nlc_eco1
RELEASE_CHAINS_1.1 := build/nlc_eco1/eco.chains
RELEASE_SIGNOFF_1.1 := $(SIGNOFF_OUT)/eco_full
RELEASE_BUILD_1.2 := build/nlc_lp
RELEASE_CHAINS_1.2 := build/nlc_lp/7_stitch.chains
RELEASE_SIGNOFF_1.2 := $(SIGNOFF_OUT)/lp_full
RELEASE_BUILD_1.3 := build/nlc_fast
RELEASE_CHAINS_1.3 := build/nlc_fast/7_stitch.chains
RELEASE_SIGNOFF_1.3 := $(SIGNOFF_OUT)/fast_full
RELEASE_SETTINGS_1.3 := flow/fast_settings.tcl
RELEASE_BUILD_1.4 := build/nlc_spare
RELEASE_CHAINS_1.4 := build/nlc_spare/7_stitch.chains
RELEASE_SIGNOFF_1.4 := $(SIGNOFF_OUT)/spare_full
RELEASE_SETTINGS_1.4 := flow/spare_settings.tcl
RELEASE_BUILD_1.4.1 := build/nlc_spare_eco1
RELEASE_CHAINS_1.4.1 := build/nlc_spare/7_stitch.chains
RELEASE_SIGNOFF_1.4.1 := $(SIGNOFF_OUT)/spare_eco1_full
RELEASE_SETTINGS_1.4.1 := flow/spare_settings.tcl
RELEASE_BUILD_2.0 := build/nlc_d2
RELEASE_CHAINS_2.0 := build/nlc_d2/7_stitch.chains
RELEASE_SIGNOFF_2.0 := $(SIGNOFF_OUT)/d2_full
RELEASE_SETTINGS_2.0 := flow/d2_settings.tcl
RELEASE_BUILD_2.0.1 := build/nlc_d2_eco1
RELEASE_CHAINS_2.0.1 := build/nlc_d2/7_stitch.chains
RELEASE_SIGNOFF_2.0.1 := $(SIGNOFF_OUT)/d2_eco1_full
RELEASE_SETTINGS_2.0.1 := flow/d2_settings.tcl

VIEWS_BUILD := $(RELEASE_BUILD_$(RELEASE))
VIEWS_CHAINS := $(RELEASE_CHAINS_$(RELEASE))
VIEWS_LOG_DIR := $(VIEWS_BUILD)/logs
VIEWS_SETTINGS := $(RELEASE_SETTINGS_$(RELEASE))
$(if $(VIEWS_BUILD),,$(error RELEASE=$(RELEASE) names no release; views are built for 1.0, 1.1, 1.2, 1.3, 1.4, 1.4.1, 2.0 and 2.0.1))

# the views of 1.2 to 2.0.1 take their routed designs as they stand, since
# their layouts are rebuilt by runs of their own and a changed stamp would
# start their stages here. The stream must then be no older than the database
VIEWS_INPUTS := $(VIEWS_BUILD)/final.odb $(VIEWS_BUILD)/final.gds $(VIEWS_CHAINS)

views: $(if $(filter 1.2 1.3 1.4 1.4.1 2.0 2.0.1,$(RELEASE)),,$(VIEWS_INPUTS)) flow/views.tcl
	@for file in $(VIEWS_INPUTS); do [ -s $$file ] || { echo "views: $$file is missing" >&2; exit 1; }; done
	@[ ! $(VIEWS_BUILD)/final.odb -nt $(VIEWS_BUILD)/final.gds ] || { echo "views: $(VIEWS_BUILD)/final.gds is older than final.odb" >&2; exit 1; }
	rm -rf $(VIEWS_BUILD)/views
	@mkdir -p $(VIEWS_LOG_DIR)
	BUILD_DIR=$(VIEWS_BUILD) RELEASE_SETTINGS=$(VIEWS_SETTINGS) VIEW_CHAINS=$(VIEWS_CHAINS) VIEW_CORNER=ss $(call run_pnr,flow/views.tcl,$(VIEWS_LOG_DIR)/views_ss.log)
	BUILD_DIR=$(VIEWS_BUILD) RELEASE_SETTINGS=$(VIEWS_SETTINGS) VIEW_CHAINS=$(VIEWS_CHAINS) VIEW_CORNER=ff $(call run_pnr,flow/views.tcl,$(VIEWS_LOG_DIR)/views_ff.log)

# own read-back of a release's views, against the sign-off of the same layout.
# Those of 1.1 are also held to the outline and pins of 1.0, those of 1.2, on
# an outline of its own, to the ports and pin order of 1.1, those of 1.3
# and 1.4 to the ports and pin order of 1.2, those of 1.4.1 to the outline
# and pins of 1.4, those of 2.0 to the pin order of 1.4.1, and those of 2.0.1
# to the outline and pins of 2.0
SIGNOFF_REPORT ?= $(RELEASE_SIGNOFF_$(RELEASE))/report.json
RELEASE_BASE_1.1 := $(RELEASE_BUILD_1.0)/final.def
RELEASE_KEEP_1.1 := outline
RELEASE_BASE_1.2 := $(RELEASE_BUILD_1.1)/final.def
RELEASE_KEEP_1.2 := pin_order
RELEASE_BASE_1.3 := $(RELEASE_BUILD_1.2)/final.def
RELEASE_KEEP_1.3 := pin_order
RELEASE_BASE_1.4 := $(RELEASE_BUILD_1.2)/final.def
RELEASE_KEEP_1.4 := pin_order
RELEASE_BASE_1.4.1 := $(RELEASE_BUILD_1.4)/final.def
RELEASE_KEEP_1.4.1 := outline
RELEASE_BASE_2.0 := $(RELEASE_BUILD_1.4.1)/final.def
RELEASE_KEEP_2.0 := pin_order
RELEASE_BASE_2.0.1 := $(RELEASE_BUILD_2.0)/final.def
RELEASE_KEEP_2.0.1 := outline
VIEWS_BASE_DEF := $(RELEASE_BASE_$(RELEASE))
VIEWS_BASE_KEEP := $(RELEASE_KEEP_$(RELEASE))

.PHONY: views_check
views_check:
	@mkdir -p $(VIEWS_LOG_DIR)
	@BUILD_DIR=$(VIEWS_BUILD) RELEASE_SETTINGS=$(VIEWS_SETTINGS) SIGNOFF_REPORT=$(SIGNOFF_REPORT) BASE_DEF=$(VIEWS_BASE_DEF) BASE_KEEP=$(VIEWS_BASE_KEEP) \
	  $(call run_check,scripts/views_check.tcl,$(VIEWS_LOG_DIR)/$@.log)

# port timing of a release's Liberty views against the port budgets
.PHONY: port_timing
port_timing:
	@for corner in ss ff; do \
	  python3 scripts/port_timing.py $(VIEWS_BUILD)/views/nlc_$$corner.lib $(VIEWS_BUILD)/views/nlc_func_$$corner.sdc || exit 1; \
	done

# the whole sign-off, outside CI: 1.0's routed design and then the ECO's on
# it, 1.2, 1.3, 1.4 with the metal-only rehearsal on it, 1.4.1, the
# metal-only change on 1.4, 2.0, the DEPTH 2 derivative, and 2.0.1, the
# metal-only change on 2.0, the own
# measurements on each, and the sign-off command at each configuration. ir_ff
# takes the workload's activity from each sign-off's power check, and the
# views are read back against its report. SIGNOFF_ARGS=--record renews 1.0's
# figures in runs/signoff.csv, ECO_SIGNOFF_ARGS those of the ECO,
# LP_SIGNOFF_ARGS those of 1.2, FAST_SIGNOFF_ARGS those of 1.3,
# SPARE_SIGNOFF_ARGS those of 1.4, SPARE_ECO1_SIGNOFF_ARGS those of 1.4.1,
# D2_SIGNOFF_ARGS those of 2.0 and D2_ECO1_SIGNOFF_ARGS those of 2.0.1
ECO_SIGNOFF_ARGS ?=
LP_SIGNOFF_ARGS ?=

.PHONY: signoff_1.0 signoff_1.1 signoff_1.2 signoff_1.3 signoff_1.4 signoff_rehearsal

signoff:
	$(MAKE) signoff_1.0; base=$$?; $(MAKE) signoff_1.1; eco=$$?; $(MAKE) signoff_1.2; lp=$$?; $(MAKE) signoff_1.3; fast=$$?; \
	  $(MAKE) signoff_rehearsal; spare=$$?; $(MAKE) signoff_1.4.1; metal=$$?; $(MAKE) signoff_2.0; depth=$$?; \
	  $(MAKE) signoff_2.0.1; depth_metal=$$?; \
	  [ $$base -eq 0 ] && [ $$eco -eq 0 ] && [ $$lp -eq 0 ] && [ $$fast -eq 0 ] && [ $$spare -eq 0 ] && [ $$metal -eq 0 ] && \
	  [ $$depth -eq 0 ] && [ $$depth_metal -eq 0 ]

signoff_1.0: gds doc/images/nlc_routed.png doc/images/nlc_placed_units.png
	$(MAKE) views RELEASE=1.0
	$(MAKE) checks CHECK_DB=$(BUILD_DIR)/final.odb
	$(MAKE) clock_skew scan_flush reset_xprop reset_events
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full; \
	status=$$?; $(MAKE) ir_ff IR_ACTIVITY=$(SIGNOFF_OUT)/full/activity/activity.tcl && $(MAKE) views_check port_timing RELEASE=1.0 && exit $$status

signoff_1.1: eco_src eco_gds $(ECO_DIR)/final.v doc/images/nlc_eco1_routed.png
	$(MAKE) eco_synth eco_equiv_final
	$(MAKE) views RELEASE=1.1
	$(MAKE) eco_checks eco_reset_events
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco_full; \
	status=$$?; $(MAKE) eco_ir_ff && $(MAKE) views_check port_timing RELEASE=1.1 && exit $$status

# picture of the ECO's routed design with its new cells marked
doc/images/nlc_eco1_routed.png: $(ECO_DIR)/final.odb scripts/image_eco.tcl
	IMAGE_DEF=$(ECO_DIR)/final.def IMAGE_CELLS=$(ECO_DIR)/eco_cells.txt IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image_eco.tcl > $(ECO_DIR)/logs/image_eco.log 2>&1 || { tail -20 $(ECO_DIR)/logs/image_eco.log; exit 1; }

# release 1.1: lane saturation events, an ECO on the routed 1.0 design
# the 1.0 files stay as they are. The patch is applied to a copy of them in
# the ECO's build folder, whose RTL is synthesized for the equivalence proof
# and the sign-off, while the layout is changed by script from 1.0's database

.PHONY: eco_src eco_synth eco_equiv eco_bench eco eco_gds

eco_src: $(ECO_SRC)/design.json
eco_synth: $(ECO_DIR)/1_synth.v
eco: $(ECO_DIR)/final.odb
eco_gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/src.stamp: $(ECO_PATCH) $(ECO_BASE) FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_BASE))

$(ECO_SRC)/design.json: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)

# synthesis of the patched RTL, which the ECO netlist is proved against
$(ECO_DIR)/1_synth.stamp $(ECO_DIR)/1_synth.v: RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

$(ECO_DIR)/1_synth.stamp: $(ECO_SRC)/design.json $(SDC_FILE) tools/synth.tcl FORCE
	$(depth_3_only)
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SDC_ARRIVAL) tools/synth.tcl,DEPTH=$(DEPTH) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(call run_synth,$@,$(ECO_DIR)/reports/1_synth,$(ECO_DIR)/logs/1_synth.log)

# equivalence of the patched RTL's synthesized netlist, and of the ECO's
# routed netlist, with that RTL
# the proofs run in a make of their own, because the RTL list that they set
# would otherwise pass on to the prerequisites, 1.0's synthesis among them
.PHONY: eco_equiv_final eco_proof

eco_equiv: $(ECO_DIR)/1_synth.v
	@mkdir -p $(ECO_DIR)/synth_proof
	$(MAKE) eco_proof PROOF_NETLIST=$(ECO_DIR)/1_synth.v PROOF_DIR=$(ECO_DIR)/synth_proof EQUIV_NETLIST_OPTIONS=--before-scan

eco_equiv_final: $(ECO_DIR)/final.v
	@mkdir -p $(ECO_DIR)/final_proof
	$(MAKE) eco_proof PROOF_NETLIST=$(ECO_DIR)/final.v PROOF_DIR=$(ECO_DIR)/final_proof

eco_proof: RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

eco_proof:
	$(call run_equiv,$(PROOF_NETLIST),$(PROOF_DIR),$(PROOF_DIR)/equiv.log)

# model tests and bench, mutants and coverage of the patched RTL
.PHONY: eco_model

eco_model: $(ECO_SRC)/design.json
	python3 -m unittest discover -s $(ECO_SRC)/model -p 'test_*.py'

eco_bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/eco_bench

# the ECO's layout stages, from 1.0's routed database
# the limit select of each lane is searched for in 1.0's routed netlist
$(ECO_DIR)/limit_select.tcl: $(BUILD_DIR)/final.v flow/eco1_limit_select.py
	@mkdir -p $(@D)
	python3 flow/eco1_limit_select.py $< $@ $(EQUIV_LIBS)

ECO_SETTINGS := flow/eco1_settings.tcl $(SETTINGS)

define eco_stage
$(ECO_DIR)/$(1).stamp: $(2) flow/$(3).tcl $(ECO_SETTINGS) $(4) FORCE
	$$(call stamp,$(2) flow/$(3).tcl $(ECO_SETTINGS) $(4))

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).stamp
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$$(call run_pnr,flow/$(3).tcl,$(ECO_DIR)/logs/$(1).log)
endef

$(eval $(call eco_stage,9_grt,$(BUILD_DIR)/final.odb $(BUILD_DIR)/7_stitch.chains $(ECO_DIR)/limit_select.tcl,eco1_logic,$(SDC_FILE) $(SDC_ARRIVAL)))

# detailed routing, fill and the stream of the ECO run 1.0's own scripts on
# the ECO's folder. Target variables pass on to prerequisites, so the first
# stage names 1.0's folder again
BASE_DIR := $(BUILD_DIR)

$(ECO_DIR)/9_grt.stamp $(ECO_DIR)/9_grt.odb $(ECO_DIR)/limit_select.tcl: BUILD_DIR = $(BASE_DIR)

$(ECO_DIR)/10_route.stamp $(ECO_DIR)/10_route.odb $(ECO_DIR)/final.stamp $(ECO_DIR)/final.odb \
  $(ECO_DIR)/final.v $(ECO_DIR)/final_gds.stamp $(ECO_DIR)/final.gds: BUILD_DIR = $(ECO_DIR)

$(eval $(call eco_stage,10_route,$(ECO_DIR)/9_grt.odb,route,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call eco_stage,final,$(ECO_DIR)/10_route.odb,fill,$(SDC_FILE) $(SDC_ARRIVAL)))

$(ECO_DIR)/final_gds.stamp: $(ECO_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,$(ECO_DIR)/final.def $(ECO_DIR)/final.views flow/gds.py $(TECHNOLOGY_FILE),$(shell klayout -v))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final_gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/final.def -rd views=$(ECO_DIR)/final.views \
	  -rd technology_file=$(TECHNOLOGY_FILE) -rd gds_file=$@ > $(ECO_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/final_gds.log; exit 1; }

$(ECO_DIR)/final.v: $(ECO_DIR)/final.odb flow/final_netlist.tcl $(SETTINGS)
	$(call run_pnr,flow/final_netlist.tcl,$(ECO_DIR)/logs/final_netlist.log)

# own measurements and gate simulations of the ECO's routed design
# they take the ECO's database, netlist and chain order as they stand and
# list none of them as prerequisites, because a changed stamp would start the
# ECO's layout stages here, beside a make eco_gds of their own. A missing file
# fails its check
ECO_DB ?= $(ECO_DIR)/final.odb
ECO_NETLIST ?= $(ECO_DIR)/final.v
ECO_CHAINS ?= $(ECO_DIR)/eco.chains
ECO_CHECKS := $(addprefix eco_,$(CHECKS) clock_skew)
ECO_CHECK_ENV := BUILD_DIR=$(ECO_DIR) CHECK_DB=$(ECO_DB) CHECK_RELEASE=1.1 CHECK_CHAINS=$(ECO_CHAINS) \
  CHECK_BASE_CHAINS=$(BASE_DIR)/7_stitch.chains
ECO_SIM_DIR := $(ECO_DIR)/sim

.PHONY: eco_checks $(ECO_CHECKS) eco_gated_hold eco_ir_ff eco_scan_flush eco_reset_xprop

eco_checks: $(ECO_CHECKS) eco_scan_flush eco_reset_xprop

$(ECO_CHECKS): eco_%:
	@mkdir -p $(ECO_DIR)/logs
	@$(ECO_CHECK_ENV) $(call run_check,scripts/$*.tcl,$(ECO_DIR)/logs/$*.log)

eco_gated_hold:
	@mkdir -p $(ECO_DIR)/logs
	@$(ECO_CHECK_ENV) $(call run_check,scripts/gated_hold.tcl,$(ECO_DIR)/logs/gated_hold.log)

# the ECO's static drop takes the activity of the ECO's own sign-off, so it
# runs after that sign-off rather than with the checks above
ECO_IR_ACTIVITY ?= $(SIGNOFF_OUT)/eco_full/activity/activity.tcl

eco_ir_ff:
	@mkdir -p $(ECO_DIR)/logs
	@$(ECO_CHECK_ENV) IR_CONFIG=$(ECO_CONFIG) IR_ACTIVITY=$(ECO_IR_ACTIVITY) $(call run_check,scripts/ir_ff.tcl,$(ECO_DIR)/logs/ir_ff.log)

# the scan and reset testbenches of the patched copy, on the ECO's netlist.
# The chain header is written on every run, since ECO_CHAINS can name another
# order than the one it was last written from
$(ECO_SIM_DIR)/scan_chains.svh: FORCE
	$(call scan_chain_header,$(ECO_CHAINS))

eco_scan_flush: $(ECO_SRC)/tb/nlc_scan_tb.sv $(CELL_MODELS) $(ECO_SIM_DIR)/scan_chains.svh
	$(call run_gate_sim,nlc_scan_tb,$(CELL_MODELS) $(SRAM_MODELS) $(ECO_NETLIST) $(ECO_SRC)/tb/nlc_scan_tb.sv,+incdir+$(ECO_SIM_DIR) $(SIM_PLUSARGS),flush,$(ECO_DIR)/logs/scan_flush.log)

eco_reset_xprop: $(ECO_SRC)/tb/nlc_reset_tb.sv $(CELL_MODELS)
	$(call run_gate_sim,nlc_reset_tb,$(CELL_MODELS) $(SRAM_MODELS) $(ECO_NETLIST) $(ECO_SRC)/tb/nlc_reset_tb.sv,$(SIM_PLUSARGS),xprop,$(ECO_DIR)/logs/reset_xprop.log)

# own power breakdown at SS by group and unit, on the workload's activity:
# the activity file of a sign-off's power check or a SAIF of the workload
# (POWER_ACTIVITY). Without CHECK_DB it takes 1.0's routed design and the
# activity of 1.0's sign-off. A database whose activity leaves over a tenth of
# its pins to propagation, such as a clock tree on a placed netlist's SAIF,
# needs POWER_PROPAGATED=1
POWER_DB = $(or $(CHECK_DB),$(BUILD_DIR)/final.odb)
POWER_DIR = $(patsubst %/,%,$(dir $(POWER_DB)))
POWER_ACTIVITY ?= $(if $(CHECK_DB),,$(SIGNOFF_OUT)/full/activity/activity.tcl)

.PHONY: power eco_power

power:
	@mkdir -p $(POWER_DIR)/logs
	@BUILD_DIR=$(POWER_DIR) CHECK_DB=$(POWER_DB) POWER_ACTIVITY=$(POWER_ACTIVITY) $(call run_check,scripts/power.tcl,$(POWER_DIR)/logs/power.log)

eco_power:
	@mkdir -p $(ECO_DIR)/logs
	@$(ECO_CHECK_ENV) POWER_CONFIG=$(ECO_CONFIG) POWER_ACTIVITY=$(ECO_IR_ACTIVITY) $(call run_check,scripts/power.tcl,$(ECO_DIR)/logs/power.log)

# workload activity of a netlist, such as build/nlc_lp/6_dpl.saif from
# 6_dpl.v, with the testbench of the netlist's own copy, or 1.0's
ACTIVITY_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

%.saif: %.v tools/activity.cpp tools/activity_window.sv tools/activity_srams.sv tools/activity_cells.py
	@mkdir -p $*_activity
	@python3 tools/activity_cells.py $*_activity/cells.v $(ACTIVITY_LIBS)
	$(call run_activity,$<,$@,$(or $(wildcard $(@D)/src/tb),tb),$*_activity/cells.v,$*_activity)

# release 1.2: power recovery, a new implementation of the 1.1 RTL with gated
# coefficient registers and SRAM clocks. Its patch applies after 1.1's to a
# copy of its own, which is synthesized and laid out from the floorplan on
# with 1.0's stage scripts
LP := nlc_lp
LP_DIR := build/$(LP)
LP_SRC := $(LP_DIR)/src
LP_PATCH := eco/$(LP).patch
LP_CONFIG := signoff/$(LP).toml
LP_RTL = $(sort $(wildcard $(LP_SRC)/rtl/*.v))

export LP_DIR

.PHONY: lp_src lp_synth lp_detail lp_final lp_gds

lp_src: $(LP_SRC)/design.json
lp_synth: $(LP_DIR)/1_synth.v
lp_detail: $(LP_DIR)/6_dpl.odb
lp_final: $(LP_DIR)/final.odb
lp_gds: $(LP_DIR)/final.gds

$(LP_DIR)/src.stamp: $(ECO_PATCH) $(LP_PATCH) $(ECO_BASE) FORCE
	$(call stamp,$(ECO_PATCH) $(LP_PATCH) $(ECO_BASE))

$(LP_SRC)/design.json: $(LP_DIR)/src.stamp
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb model tests design.json $(LP_SRC)/
	patch -p1 -s -d $(LP_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	patch -p1 -s -d $(LP_SRC) --no-backup-if-mismatch < $(LP_PATCH)

# synthesis of the 1.2 copy
$(LP_DIR)/1_synth.stamp $(LP_DIR)/1_synth.v: RTL_FILES = $(LP_RTL)

$(LP_DIR)/1_synth.stamp: $(LP_SRC)/design.json $(SDC_FILE) tools/synth.tcl FORCE
	$(depth_3_only)
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SDC_ARRIVAL) tools/synth.tcl,DEPTH=$(DEPTH) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(LP_DIR)/1_synth.v: $(LP_DIR)/1_synth.stamp
	@mkdir -p $(LP_DIR)/logs $(LP_DIR)/reports
	$(call run_synth,$@,$(LP_DIR)/reports/1_synth,$(LP_DIR)/logs/1_synth.log)

# layout stages of 1.2, 1.0's scripts on 1.2's folder with 1.2's own settings
# on top of 1.0's
LP_SETTINGS := flow/lp_settings.tcl
RELEASE_SETTINGS :=

export RELEASE_SETTINGS

define lp_stage
$(LP_DIR)/$(1).stamp: $(2) flow/$(3).tcl $(SETTINGS) $(LP_SETTINGS) $(4) FORCE
	$$(call stamp,$(2) flow/$(3).tcl $(SETTINGS) $(LP_SETTINGS) $(4))

$(LP_DIR)/$(1).odb: $(LP_DIR)/$(1).stamp
	@mkdir -p $(LP_DIR)/logs $(LP_DIR)/reports
	$$(call run_pnr,flow/$(3).tcl,$(LP_DIR)/logs/$(1).log)

$(LP_DIR)/$(1).stamp $(LP_DIR)/$(1).odb: BUILD_DIR = $(LP_DIR)
$(LP_DIR)/$(1).odb: RELEASE_SETTINGS = $(LP_SETTINGS)
endef

$(eval $(call lp_stage,2_floorplan,$(LP_DIR)/1_synth.v,floorplan,flow/nlc.pins))
$(eval $(call lp_stage,3_pdn,$(LP_DIR)/2_floorplan.odb,pdn,))
$(eval $(call lp_stage,4_scan,$(LP_DIR)/3_pdn.odb,scan,))
$(eval $(call lp_stage,5_gpl,$(LP_DIR)/4_scan.odb,place,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call lp_stage,6_dpl,$(LP_DIR)/5_gpl.odb,detail,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call lp_stage,7_stitch,$(LP_DIR)/6_dpl.odb,stitch,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call lp_stage,8_cts,$(LP_DIR)/7_stitch.odb,cts,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call lp_stage,9_grt,$(LP_DIR)/8_cts.odb,route_global,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call lp_stage,10_route,$(LP_DIR)/9_grt.odb,route,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call lp_stage,final,$(LP_DIR)/10_route.odb,fill,$(SDC_FILE) $(SDC_ARRIVAL)))

$(LP_DIR)/final_gds.stamp $(LP_DIR)/final.gds $(LP_DIR)/final.v $(LP_DIR)/6_dpl.v: BUILD_DIR = $(LP_DIR)

$(LP_DIR)/final_gds.stamp: $(LP_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,$(LP_DIR)/final.def $(LP_DIR)/final.views flow/gds.py $(TECHNOLOGY_FILE),$(shell klayout -v))

$(LP_DIR)/final.gds: $(LP_DIR)/final_gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(LP_DIR)/final.def -rd views=$(LP_DIR)/final.views \
	  -rd technology_file=$(TECHNOLOGY_FILE) -rd gds_file=$@ > $(LP_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(LP_DIR)/logs/final_gds.log; exit 1; }

$(LP_DIR)/final.v: $(LP_DIR)/final.odb flow/final_netlist.tcl $(SETTINGS)
	$(call run_pnr,flow/final_netlist.tcl,$(LP_DIR)/logs/final_netlist.log)

$(LP_DIR)/6_dpl.v: $(LP_DIR)/6_dpl.odb flow/netlist.tcl $(SETTINGS)
	$(call run_pnr,flow/netlist.tcl,$(LP_DIR)/logs/6_dpl_netlist.log)

$(LP_DIR)/7_stitch.chains: $(LP_DIR)/7_stitch.odb

# own measurements of 1.2, on the placed design or, given
# CHECK_DB=$(LP_DIR)/final.odb, on the routed one
LP_CHECKS := $(addprefix lp_,$(CHECKS))
LP_CHECK_ENV := BUILD_DIR=$(LP_DIR) CHECK_RELEASE=1.2

.PHONY: lp_checks $(LP_CHECKS) lp_clock_skew lp_gated_hold

lp_checks: $(LP_CHECKS)

$(LP_CHECKS): lp_%: $(LP_DIR)/6_dpl.odb
	@$(LP_CHECK_ENV) $(call run_check,scripts/$*.tcl,$(LP_DIR)/logs/$*.log)

lp_clock_skew: $(LP_DIR)/final.odb
	@$(LP_CHECK_ENV) $(call run_check,scripts/clock_skew.tcl,$(LP_DIR)/logs/clock_skew.log)

lp_gated_hold: $(LP_DIR)/final.odb
	@$(LP_CHECK_ENV) $(call run_check,scripts/gated_hold.tcl,$(LP_DIR)/logs/gated_hold.log)

# scan and reset testbenches of the 1.2 copy, which are 1.1's, on the routed
# netlist
LP_SIM_DIR := $(LP_DIR)/sim

.PHONY: lp_scan_flush lp_reset_xprop

$(LP_SIM_DIR)/scan_chains.svh: $(LP_DIR)/7_stitch.chains
	$(call scan_chain_header,$<)

lp_scan_flush: $(LP_DIR)/final.v $(LP_SRC)/design.json $(CELL_MODELS) $(LP_SIM_DIR)/scan_chains.svh
	$(call run_gate_sim,nlc_scan_tb,$(CELL_MODELS) $(SRAM_MODELS) $(LP_DIR)/final.v $(LP_SRC)/tb/nlc_scan_tb.sv,+incdir+$(LP_SIM_DIR) $(SIM_PLUSARGS),flush,$(LP_DIR)/logs/scan_flush.log)

lp_reset_xprop: $(LP_DIR)/final.v $(LP_SRC)/design.json $(CELL_MODELS)
	$(call run_gate_sim,nlc_reset_tb,$(CELL_MODELS) $(SRAM_MODELS) $(LP_DIR)/final.v $(LP_SRC)/tb/nlc_reset_tb.sv,$(SIM_PLUSARGS),xprop,$(LP_DIR)/logs/reset_xprop.log)

# constraints and taps on the placed design, before routing
.PHONY: lp_early

lp_early: $(LP_DIR)/6_dpl.odb
	$(call run_early,$(LP_CONFIG),$(LP_DIR)/6_dpl.def,$(LP_DIR)/signoff_early,$(LP_DIR)/logs/early.log)

# equivalence of the placed netlist with the 1.2 RTL, in a make of its own
# like 1.1's proofs
.PHONY: lp_equiv lp_placed_proof

lp_equiv: $(LP_DIR)/6_dpl.v
	@mkdir -p $(LP_DIR)/placed_proof
	$(MAKE) lp_placed_proof PROOF_NETLIST=$(LP_DIR)/6_dpl.v PROOF_DIR=$(LP_DIR)/placed_proof

lp_placed_proof: RTL_FILES = $(LP_RTL)

lp_placed_proof:
	$(call run_equiv,$(PROOF_NETLIST),$(PROOF_DIR),$(PROOF_DIR)/equiv.log)

# equivalence of the 1.2 synthesized netlist with the 1.1 RTL, every clock
# gate that 1.1 lacks proved as the enable of what it clocks
# the proof runs in a make of its own, like 1.1's, with the 1.1 RTL as its
# reference
.PHONY: lp_equiv_rtl lp_rtl_proof

lp_equiv_rtl: $(LP_DIR)/1_synth.v $(ECO_SRC)/design.json
	@mkdir -p $(LP_DIR)/rtl_proof
	$(MAKE) lp_rtl_proof PROOF_NETLIST=$(LP_DIR)/1_synth.v PROOF_DIR=$(LP_DIR)/rtl_proof

lp_rtl_proof: RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))
lp_rtl_proof: EQUIV_NETLIST_OPTIONS = --before-scan
lp_rtl_proof: EQUIV_JOB = tools/equiv.yaml tools/equiv_gates.yaml

lp_rtl_proof:
	$(call run_equiv,$(PROOF_NETLIST),$(PROOF_DIR),$(PROOF_DIR)/equiv.log)

# bench, mutants and coverage of the 1.2 RTL, with 1.1's testbench
.PHONY: lp_bench

lp_bench: $(LP_SRC)/design.json
	signoff run $(LP_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/lp_bench

# own power breakdown of the routed 1.2 design, on the activity of its own
# sign-off
LP_ACTIVITY ?= $(SIGNOFF_OUT)/lp_full/activity/activity.tcl

.PHONY: lp_power

lp_power:
	@mkdir -p $(LP_DIR)/logs
	@$(LP_CHECK_ENV) CHECK_DB=$(LP_DIR)/final.odb POWER_CONFIG=$(LP_CONFIG) POWER_ACTIVITY=$(LP_ACTIVITY) $(call run_check,scripts/power.tcl,$(LP_DIR)/logs/power.log)

# the 1.2 part of make signoff: the proof against 1.1's RTL, the views, the
# own measurements on the routed design and the sign-off, whose activity the
# static drop at FF and the power breakdown then take
signoff_1.2: lp_src lp_gds $(LP_DIR)/final.v doc/images/nlc_lp_routed.png doc/images/nlc_lp_placed_units.png
	$(MAKE) lp_equiv_rtl
	$(MAKE) views RELEASE=1.2
	$(MAKE) lp_checks CHECK_DB=$(LP_DIR)/final.odb
	$(MAKE) lp_clock_skew lp_gated_hold lp_scan_flush lp_reset_xprop lp_reset_events
	signoff run $(LP_CONFIG) $(LP_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/lp_full; \
	status=$$?; $(MAKE) lp_ir_ff lp_power && $(MAKE) views_check port_timing RELEASE=1.2 && exit $$status

# feed points of 1.2's rails where the chip's M8 straps cross its M7 straps,
# as the lines of the configuration's [power] table. FEED_CONFIG names a
# configuration whose lines must equal them
.PHONY: lp_feed_points

lp_feed_points:
	@mkdir -p $(LP_DIR)/logs
	@($(LP_CHECK_ENV) FEED_CONFIG=$(FEED_CONFIG) $(call run_check,scripts/feed_points.tcl,$(LP_DIR)/logs/feed_points.log)) && \
	  grep '^sources\.' $(LP_DIR)/logs/feed_points.log

# 1.2's static drop at FF, fed at the points of its configuration, on the
# activity of its own sign-off
.PHONY: lp_ir_ff

lp_ir_ff:
	@mkdir -p $(LP_DIR)/logs
	@$(LP_CHECK_ENV) IR_CONFIG=$(LP_CONFIG) IR_ACTIVITY=$(LP_ACTIVITY) $(call run_check,scripts/ir_ff.tcl,$(LP_DIR)/logs/ir_ff.log)

# pictures of 1.2's routed design, drawn from its DEF as it stands, so that
# they start none of its layout stages
doc/images/nlc_lp_routed.png: $(LP_DIR)/final.def scripts/image.tcl
	@mkdir -p $(LP_DIR)/logs
	IMAGE_DEF=$(LP_DIR)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image.tcl > $(LP_DIR)/logs/image_routed.log 2>&1 || { tail -20 $(LP_DIR)/logs/image_routed.log; exit 1; }

doc/images/nlc_lp_placed_units.png: $(LP_DIR)/final.def scripts/image_units.tcl scripts/units.tcl
	@mkdir -p $(LP_DIR)/logs
	IMAGE_DEF=$(LP_DIR)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image_units.tcl > $(LP_DIR)/logs/image_units.log 2>&1 || { tail -20 $(LP_DIR)/logs/image_units.log; exit 1; }

# release 1.3: the 1.1 GHz grade, a new implementation of the 1.2 RTL. Its
# copy is 1.2's with a design description of its own (the clock period and
# the paths), synthesized and laid out at 0.909 ns with 1.0's stage scripts
# and 1.2's settings under its own
FAST := nlc_fast
FAST_DIR := build/$(FAST)
FAST_SRC := $(FAST_DIR)/src
FAST_PATCH := eco/$(FAST).patch
FAST_TB_PATCH := eco/$(FAST)_tb.patch
FAST_CONFIG := signoff/$(FAST).toml
FAST_SDC := constraints/nlc_fast_func.sdc
FAST_SETTINGS := flow/fast_settings.tcl
FAST_RTL = $(sort $(wildcard $(FAST_SRC)/rtl/*.v))

export FAST_DIR

.PHONY: fast_src fast_synth fast_detail fast_grt fast_final fast_gds

fast_src: $(FAST_SRC)/design.json
fast_synth: $(FAST_DIR)/1_synth.v
fast_detail: $(FAST_DIR)/6_dpl.odb
fast_grt: $(FAST_DIR)/9_grt.odb
fast_final: $(FAST_DIR)/final.odb
fast_gds: $(FAST_DIR)/final.gds

$(FAST_DIR)/src.stamp: $(ECO_PATCH) $(LP_PATCH) $(FAST_PATCH) $(FAST_TB_PATCH) $(ECO_BASE) FORCE
	$(call stamp,$(ECO_PATCH) $(LP_PATCH) $(FAST_PATCH) $(FAST_TB_PATCH) $(ECO_BASE))

$(FAST_SRC)/design.json: $(FAST_DIR)/src.stamp
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r rtl tb model tests design.json $(FAST_SRC)/
	patch -p1 -s -d $(FAST_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	patch -p1 -s -d $(FAST_SRC) --no-backup-if-mismatch < $(LP_PATCH)
	patch -p1 -s -d $(FAST_SRC) --no-backup-if-mismatch < $(FAST_PATCH)
	patch -p1 -s -d $(FAST_SRC) --no-backup-if-mismatch < $(FAST_TB_PATCH)

# synthesis of the 1.3 copy at 0.909 ns
$(FAST_DIR)/1_synth.stamp $(FAST_DIR)/1_synth.v: RTL_FILES = $(FAST_RTL)
$(FAST_DIR)/1_synth.stamp $(FAST_DIR)/1_synth.v: SDC_FILE = $(FAST_SDC)

$(FAST_DIR)/1_synth.stamp: $(FAST_SRC)/design.json $(FAST_SDC) tools/synth.tcl FORCE
	$(depth_3_only)
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SDC_ARRIVAL) tools/synth.tcl,DEPTH=$(DEPTH) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(FAST_DIR)/1_synth.v: $(FAST_DIR)/1_synth.stamp
	@mkdir -p $(FAST_DIR)/logs $(FAST_DIR)/reports
	$(call run_synth,$@,$(FAST_DIR)/reports/1_synth,$(FAST_DIR)/logs/1_synth.log)

# layout stages of 1.3, 1.0's scripts on 1.3's folder with 1.3's settings,
# which take 1.2's first
FAST_STAGE_SETTINGS := $(SETTINGS) $(LP_SETTINGS) $(FAST_SETTINGS)

define fast_stage
$(FAST_DIR)/$(1).stamp: $(2) flow/$(3).tcl $(FAST_STAGE_SETTINGS) $(4) FORCE
	$$(call stamp,$(2) flow/$(3).tcl $(FAST_STAGE_SETTINGS) $(4))

$(FAST_DIR)/$(1).odb: $(FAST_DIR)/$(1).stamp
	@mkdir -p $(FAST_DIR)/logs $(FAST_DIR)/reports
	$$(call run_pnr,flow/$(3).tcl,$(FAST_DIR)/logs/$(1).log)

$(FAST_DIR)/$(1).stamp $(FAST_DIR)/$(1).odb: BUILD_DIR = $(FAST_DIR)
$(FAST_DIR)/$(1).odb: RELEASE_SETTINGS = $(FAST_SETTINGS)
endef

$(eval $(call fast_stage,2_floorplan,$(FAST_DIR)/1_synth.v,floorplan,flow/nlc.pins))
$(eval $(call fast_stage,3_pdn,$(FAST_DIR)/2_floorplan.odb,pdn,))
$(eval $(call fast_stage,4_scan,$(FAST_DIR)/3_pdn.odb,scan,))
$(eval $(call fast_stage,5_gpl,$(FAST_DIR)/4_scan.odb,place,$(FAST_SDC) $(SDC_ARRIVAL)))
$(eval $(call fast_stage,6_dpl,$(FAST_DIR)/5_gpl.odb,detail,$(FAST_SDC) $(SDC_ARRIVAL)))
$(eval $(call fast_stage,7_stitch,$(FAST_DIR)/6_dpl.odb,stitch,$(FAST_SDC) $(SDC_ARRIVAL)))
$(eval $(call fast_stage,8_cts,$(FAST_DIR)/7_stitch.odb,cts,$(FAST_SDC) $(SDC_ARRIVAL)))
$(eval $(call fast_stage,9_grt,$(FAST_DIR)/8_cts.odb,route_global,$(FAST_SDC) $(SDC_ARRIVAL)))
$(eval $(call fast_stage,10_route,$(FAST_DIR)/9_grt.odb,route,$(FAST_SDC) $(SDC_ARRIVAL)))
$(eval $(call fast_stage,final,$(FAST_DIR)/10_route.odb,fill,$(FAST_SDC) $(SDC_ARRIVAL)))

$(FAST_DIR)/final_gds.stamp $(FAST_DIR)/final.gds $(FAST_DIR)/final.v $(FAST_DIR)/6_dpl.v: BUILD_DIR = $(FAST_DIR)
$(FAST_DIR)/final.v $(FAST_DIR)/6_dpl.v: RELEASE_SETTINGS = $(FAST_SETTINGS)

$(FAST_DIR)/final_gds.stamp: $(FAST_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,$(FAST_DIR)/final.def $(FAST_DIR)/final.views flow/gds.py $(TECHNOLOGY_FILE),$(shell klayout -v))

$(FAST_DIR)/final.gds: $(FAST_DIR)/final_gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(FAST_DIR)/final.def -rd views=$(FAST_DIR)/final.views \
	  -rd technology_file=$(TECHNOLOGY_FILE) -rd gds_file=$@ > $(FAST_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(FAST_DIR)/logs/final_gds.log; exit 1; }

$(FAST_DIR)/final.v: $(FAST_DIR)/final.odb flow/final_netlist.tcl $(SETTINGS)
	$(call run_pnr,flow/final_netlist.tcl,$(FAST_DIR)/logs/final_netlist.log)

$(FAST_DIR)/6_dpl.v: $(FAST_DIR)/6_dpl.odb flow/netlist.tcl $(SETTINGS)
	$(call run_pnr,flow/netlist.tcl,$(FAST_DIR)/logs/6_dpl_netlist.log)

$(FAST_DIR)/7_stitch.chains: $(FAST_DIR)/7_stitch.odb

# own measurements of 1.3, on the placed design or, given
# CHECK_DB=$(FAST_DIR)/final.odb, on the routed one. They read 1.3's settings,
# so that they time the design at 0.909 ns
FAST_CHECKS := $(addprefix fast_,$(CHECKS) slack_units)
FAST_CHECK_ENV := BUILD_DIR=$(FAST_DIR) CHECK_RELEASE=1.3 RELEASE_SETTINGS=$(FAST_SETTINGS)

.PHONY: fast_checks $(FAST_CHECKS) fast_clock_skew fast_gated_hold

fast_checks: $(addprefix fast_,$(CHECKS))

$(FAST_CHECKS): fast_%: $(FAST_DIR)/6_dpl.odb
	@$(FAST_CHECK_ENV) $(call run_check,scripts/$*.tcl,$(FAST_DIR)/logs/$*.log)

fast_clock_skew: $(FAST_DIR)/final.odb
	@$(FAST_CHECK_ENV) $(call run_check,scripts/clock_skew.tcl,$(FAST_DIR)/logs/clock_skew.log)

fast_gated_hold: $(FAST_DIR)/final.odb
	@$(FAST_CHECK_ENV) $(call run_check,scripts/gated_hold.tcl,$(FAST_DIR)/logs/gated_hold.log)

# scan and reset testbenches of the 1.3 copy, which are 1.1's, on the routed
# netlist
FAST_SIM_DIR := $(FAST_DIR)/sim

.PHONY: fast_scan_flush fast_reset_xprop

$(FAST_SIM_DIR)/scan_chains.svh: $(FAST_DIR)/7_stitch.chains
	$(call scan_chain_header,$<)

fast_scan_flush: $(FAST_DIR)/final.v $(FAST_SRC)/design.json $(CELL_MODELS) $(FAST_SIM_DIR)/scan_chains.svh
	$(call run_gate_sim,nlc_scan_tb,$(CELL_MODELS) $(SRAM_MODELS) $(FAST_DIR)/final.v $(FAST_SRC)/tb/nlc_scan_tb.sv,+incdir+$(FAST_SIM_DIR) $(SIM_PLUSARGS),flush,$(FAST_DIR)/logs/scan_flush.log)

fast_reset_xprop: $(FAST_DIR)/final.v $(FAST_SRC)/design.json $(CELL_MODELS)
	$(call run_gate_sim,nlc_reset_tb,$(CELL_MODELS) $(SRAM_MODELS) $(FAST_DIR)/final.v $(FAST_SRC)/tb/nlc_reset_tb.sv,$(SIM_PLUSARGS),xprop,$(FAST_DIR)/logs/reset_xprop.log)

# constraints and taps on the placed design, before routing
.PHONY: fast_early

fast_early: $(FAST_DIR)/6_dpl.odb
	$(call run_early,$(FAST_CONFIG),$(FAST_DIR)/6_dpl.def,$(FAST_DIR)/signoff_early,$(FAST_DIR)/logs/early.log)

# equivalence of the placed netlist with the 1.3 RTL, which is 1.2's
.PHONY: fast_equiv fast_placed_proof

fast_equiv: $(FAST_DIR)/6_dpl.v
	@mkdir -p $(FAST_DIR)/placed_proof
	$(MAKE) fast_placed_proof PROOF_NETLIST=$(FAST_DIR)/6_dpl.v PROOF_DIR=$(FAST_DIR)/placed_proof

fast_placed_proof: RTL_FILES = $(FAST_RTL)

fast_placed_proof:
	$(call run_equiv,$(PROOF_NETLIST),$(PROOF_DIR),$(PROOF_DIR)/equiv.log)

# bench of the 1.3 copy at 0.909 ns. Its RTL is 1.2's, whose mutants and
# coverage lp_bench runs
.PHONY: fast_bench

fast_bench: $(FAST_SRC)/design.json
	signoff run $(FAST_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/fast_bench

# release 1.3's testbench patch (eco/nlc_fast_tb.patch), which lets the
# run bypass find the hclk edge of its timed bus accesses at any clk period
# on the simulator's grid. Its runs, each with a table in $(FAST_TB_WORK):
# - fast_tb_sameness: the twelve runs of 1.2's list at 1.0 ns on the 1.2
#   RTL, 1.2's testbench against the patched one, the same verdict and count
#   of checks in each run
# - fast_bypass_periods: the run bypass on the 1.3 RTL at 0.909 ns, at
#   0.900 ns, where the phase recurs every 9 hclk edges, and at 0.998 ns,
#   where it recurs every 499, the most of any period on the grid from 0.900
#   to 1.000 ns, since the clock's two equal halves make its period an even
#   count of ps; 0.999 ns runs as 1.000 ns. fast_bypass_periods_final runs
#   the same on the routed netlist
# - fast_tb_probes: the patched run at 0.909 ns fails on two faults planted
#   in the RTL (scripts/plant.py), and aborts with its message where the
#   search's bound is cut to half the phase recurrence
FAST_TB_WORK := $(FAST_DIR)/tb_patch
FAST_PERIODS := --run +test=bypass --period 0.909 --period 0.9 --period 0.998 --period 0.999

.PHONY: fast_tb_sameness fast_bypass_periods fast_bypass_periods_final fast_tb_probes

fast_tb_sameness: $(LP_SRC)/design.json $(FAST_SRC)/design.json
	$(call build_bench,$(LP_RTL),$(LP_SRC)/tb,$(FAST_TB_WORK)/locked)
	$(call build_bench,$(LP_RTL),$(FAST_SRC)/tb,$(FAST_TB_WORK)/patched)
	python3 scripts/bench_runs.py --compare --runs-from $(LP_SRC)/design.json --jobs $(THREADS) \
	  --bench 1.2=$(FAST_TB_WORK)/locked/obj/bench --bench patched=$(FAST_TB_WORK)/patched/obj/bench \
	  --work $(FAST_TB_WORK)/sameness --table $(FAST_TB_WORK)/sameness.txt \
	  --title "1.2's twelve runs at 1.0 ns on the 1.2 RTL: 1.2's testbench and 1.3's patched one (make fast_tb_sameness)"

fast_bypass_periods: $(FAST_SRC)/design.json
	$(call build_bench,$(FAST_RTL),$(FAST_SRC)/tb,$(FAST_TB_WORK)/rtl)
	python3 scripts/bench_runs.py $(FAST_PERIODS) --jobs 3 --bench rtl=$(FAST_TB_WORK)/rtl/obj/bench \
	  --work $(FAST_TB_WORK)/periods_rtl --table $(FAST_TB_WORK)/periods_rtl.txt \
	  --title "run bypass of 1.3's patched testbench on the 1.3 RTL (make fast_bypass_periods)"

fast_bypass_periods_final: $(FAST_DIR)/final.v $(FAST_SRC)/design.json
	$(call build_bench,$(FAST_DIR)/final.v,$(FAST_SRC)/tb,$(FAST_TB_WORK)/final)
	python3 scripts/bench_runs.py $(FAST_PERIODS) --jobs 3 --bench routed=$(FAST_TB_WORK)/final/obj/bench \
	  --work $(FAST_TB_WORK)/periods_final --table $(FAST_TB_WORK)/periods_final.txt \
	  --title "run bypass of 1.3's patched testbench on 1.3's routed netlist (make fast_bypass_periods_final)"

# $(1) fault of scripts/plant.py, $(2) text that the failing run must print
define fast_probe
python3 scripts/plant.py $(1) $(FAST_SRC) $(FAST_TB_WORK)/probes/$(1)
$(call build_bench,$(FAST_TB_WORK)/probes/$(1)/rtl/*.v,$(FAST_TB_WORK)/probes/$(1)/tb,$(FAST_TB_WORK)/probes/$(1)/build)
python3 scripts/bench_runs.py --run +test=bypass --period 0.909 --expect 'fail:$(2)' \
  --bench $(1)=$(FAST_TB_WORK)/probes/$(1)/build/obj/bench --work $(FAST_TB_WORK)/probes/$(1)/runs \
  --table $(FAST_TB_WORK)/probes/$(1).txt --title "run bypass at 0.909 ns with the fault $(1) (make fast_tb_probes)"
endef

fast_tb_probes: $(FAST_SRC)/design.json
	$(call fast_probe,lane_never_sets,lane 2 limited for one cycle with the bus idle)
	$(call fast_probe,clear_wins,raised 0 cycles from the cycle of a clear)
	$(call fast_probe,bound_cut,no hclk edge at the phase of the timed transfers in 45 hclk edges)

# own power breakdown of the routed 1.3 design, on the activity of its own
# sign-off
FAST_ACTIVITY ?= $(SIGNOFF_OUT)/fast_full/activity/activity.tcl

.PHONY: fast_power fast_feed_points fast_ir_ff

fast_power:
	@mkdir -p $(FAST_DIR)/logs
	@$(FAST_CHECK_ENV) CHECK_DB=$(FAST_DIR)/final.odb POWER_CONFIG=$(FAST_CONFIG) POWER_ACTIVITY=$(FAST_ACTIVITY) $(call run_check,scripts/power.tcl,$(FAST_DIR)/logs/power.log)

# feed points of 1.3's rails, as for 1.2
fast_feed_points:
	@mkdir -p $(FAST_DIR)/logs
	@($(FAST_CHECK_ENV) FEED_CONFIG=$(FEED_CONFIG) $(call run_check,scripts/feed_points.tcl,$(FAST_DIR)/logs/feed_points.log)) && \
	  grep '^sources\.' $(FAST_DIR)/logs/feed_points.log

# 1.3's static drop at FF, with the scaled SRAM powers of its limits
fast_ir_ff:
	@mkdir -p $(FAST_DIR)/logs
	@$(FAST_CHECK_ENV) IR_CONFIG=$(FAST_CONFIG) IR_ACTIVITY=$(FAST_ACTIVITY) $(call run_check,scripts/ir_ff.tcl,$(FAST_DIR)/logs/ir_ff.log)

# pictures of 1.3's placement with its units told apart and of its routed
# design, drawn from its DEF as it stands
doc/images/nlc_fast_routed.png: $(FAST_DIR)/final.def scripts/image.tcl
	@mkdir -p $(FAST_DIR)/logs
	IMAGE_DEF=$(FAST_DIR)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image.tcl > $(FAST_DIR)/logs/image_routed.log 2>&1 || { tail -20 $(FAST_DIR)/logs/image_routed.log; exit 1; }

doc/images/nlc_fast_placed_units.png: $(FAST_DIR)/final.def scripts/image_units.tcl scripts/units.tcl
	@mkdir -p $(FAST_DIR)/logs
	IMAGE_DEF=$(FAST_DIR)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image_units.tcl > $(FAST_DIR)/logs/image_units.log 2>&1 || { tail -20 $(FAST_DIR)/logs/image_units.log; exit 1; }

# the 1.3 part of make signoff: the views, the own measurements on the routed
# design and the sign-off, whose activity the static drop at FF and the power
# breakdown then take
FAST_SIGNOFF_ARGS ?=

signoff_1.3: fast_src fast_gds $(FAST_DIR)/final.v doc/images/nlc_fast_routed.png doc/images/nlc_fast_placed_units.png
	$(MAKE) views RELEASE=1.3
	$(MAKE) fast_checks fast_slack_units CHECK_DB=$(FAST_DIR)/final.odb
	$(MAKE) fast_clock_skew fast_gated_hold fast_scan_flush fast_reset_xprop fast_reset_events fast_bypass_periods_final
	signoff run $(FAST_CONFIG) $(FAST_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/fast_full; \
	status=$$?; $(MAKE) fast_ir_ff fast_power && $(MAKE) views_check port_timing RELEASE=1.3 && exit $$status

# release 1.4: 1.2 with a field of spare cells for metal-only changes, a new
# implementation of 1.2's synthesized netlist with 1.2's settings under its
# own, and a spare stage between global and detailed placement
SPARE := nlc_spare
SPARE_DIR := build/$(SPARE)
SPARE_CONFIG := signoff/$(SPARE).toml
SPARE_SETTINGS := flow/spare_settings.tcl
SPARE_STAGE_SETTINGS := $(SETTINGS) $(LP_SETTINGS) $(SPARE_SETTINGS)

export SPARE_DIR

.PHONY: spare_floorplan spare_place spare_detail spare_stitch spare_grt spare_final spare_gds

spare_floorplan: $(SPARE_DIR)/2_floorplan.odb
spare_place: $(SPARE_DIR)/5_spare.odb
spare_detail: $(SPARE_DIR)/6_dpl.odb
spare_stitch: $(SPARE_DIR)/7_stitch.odb
spare_grt: $(SPARE_DIR)/9_grt.odb
spare_final: $(SPARE_DIR)/final.odb
spare_gds: $(SPARE_DIR)/final.gds

# 1.4 starts from 1.2's synthesized netlist, so that the two differ only in
# layout
$(SPARE_DIR)/1_synth.v: $(LP_DIR)/1_synth.v
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

define spare_stage
$(SPARE_DIR)/$(1).stamp: $(2) flow/$(3).tcl $(SPARE_STAGE_SETTINGS) $(4) FORCE
	$$(call stamp,$(2) flow/$(3).tcl $(SPARE_STAGE_SETTINGS) $(4))

$(SPARE_DIR)/$(1).odb: $(SPARE_DIR)/$(1).stamp
	@mkdir -p $(SPARE_DIR)/logs $(SPARE_DIR)/reports
	$$(call run_pnr,flow/$(3).tcl,$(SPARE_DIR)/logs/$(1).log)

$(SPARE_DIR)/$(1).stamp $(SPARE_DIR)/$(1).odb: BUILD_DIR = $(SPARE_DIR)
$(SPARE_DIR)/$(1).odb: RELEASE_SETTINGS = $(SPARE_SETTINGS)
endef

$(eval $(call spare_stage,2_floorplan,$(SPARE_DIR)/1_synth.v,floorplan,flow/nlc.pins))
$(eval $(call spare_stage,3_pdn,$(SPARE_DIR)/2_floorplan.odb,pdn,))
$(eval $(call spare_stage,4_scan,$(SPARE_DIR)/3_pdn.odb,scan,))
$(eval $(call spare_stage,5_gpl,$(SPARE_DIR)/4_scan.odb,place,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call spare_stage,5_spare,$(SPARE_DIR)/5_gpl.odb,spare,))
$(eval $(call spare_stage,6_dpl,$(SPARE_DIR)/5_spare.odb,detail,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call spare_stage,7_stitch,$(SPARE_DIR)/6_dpl.odb,stitch,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call spare_stage,8_cts,$(SPARE_DIR)/7_stitch.odb,cts,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call spare_stage,9_grt,$(SPARE_DIR)/8_cts.odb,route_global,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call spare_stage,10_route,$(SPARE_DIR)/9_grt.odb,route,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call spare_stage,final,$(SPARE_DIR)/10_route.odb,fill,$(SDC_FILE) $(SDC_ARRIVAL)))

$(SPARE_DIR)/final_gds.stamp $(SPARE_DIR)/final.gds $(SPARE_DIR)/final.v $(SPARE_DIR)/6_dpl.v: BUILD_DIR = $(SPARE_DIR)
$(SPARE_DIR)/final.v $(SPARE_DIR)/6_dpl.v: RELEASE_SETTINGS = $(SPARE_SETTINGS)

$(SPARE_DIR)/final_gds.stamp: $(SPARE_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,$(SPARE_DIR)/final.def $(SPARE_DIR)/final.views flow/gds.py $(TECHNOLOGY_FILE),$(shell klayout -v))

$(SPARE_DIR)/final.gds: $(SPARE_DIR)/final_gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(SPARE_DIR)/final.def -rd views=$(SPARE_DIR)/final.views \
	  -rd technology_file=$(TECHNOLOGY_FILE) -rd gds_file=$@ > $(SPARE_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(SPARE_DIR)/logs/final_gds.log; exit 1; }

$(SPARE_DIR)/final.v: $(SPARE_DIR)/final.odb flow/final_netlist.tcl $(SETTINGS)
	$(call run_pnr,flow/final_netlist.tcl,$(SPARE_DIR)/logs/final_netlist.log)

$(SPARE_DIR)/6_dpl.v: $(SPARE_DIR)/6_dpl.odb flow/netlist.tcl $(SETTINGS)
	$(call run_pnr,flow/netlist.tcl,$(SPARE_DIR)/logs/6_dpl_netlist.log)

$(SPARE_DIR)/7_stitch.chains: $(SPARE_DIR)/7_stitch.odb

# own measurements of 1.4, on the placed design or, given
# CHECK_DB=$(SPARE_DIR)/final.odb, on the routed one, with its settings so
# that they find the spare field. The spare inventory reads the stitched
# design unless CHECK_DB names another, and the reach the routed one
SPARE_CHECKS := $(addprefix spare_,$(CHECKS))
SPARE_CHECK_ENV := BUILD_DIR=$(SPARE_DIR) CHECK_RELEASE=1.4 RELEASE_SETTINGS=$(SPARE_SETTINGS)

.PHONY: spare_checks $(SPARE_CHECKS) spare_clock_skew spare_gated_hold spare_inventory spare_inventory_routed spare_reach

spare_checks: $(SPARE_CHECKS)

$(SPARE_CHECKS): spare_%: $(SPARE_DIR)/6_dpl.odb
	@$(SPARE_CHECK_ENV) $(call run_check,scripts/$*.tcl,$(SPARE_DIR)/logs/$*.log)

spare_inventory: $(SPARE_DIR)/7_stitch.odb
	@$(SPARE_CHECK_ENV) $(call run_check,scripts/spare_inventory.tcl,$(SPARE_DIR)/logs/spare_inventory.log)

spare_inventory_routed: $(SPARE_DIR)/final.odb
	@$(SPARE_CHECK_ENV) CHECK_DB=$(SPARE_DIR)/final.odb $(call run_check,scripts/spare_inventory.tcl,$(SPARE_DIR)/logs/spare_inventory_routed.log)

spare_reach: $(if $(CHECK_DB),$(CHECK_DB),$(SPARE_DIR)/final.odb)
	@$(SPARE_CHECK_ENV) $(call run_check,scripts/spare_reach.tcl,$(SPARE_DIR)/logs/spare_reach.log)

spare_clock_skew: $(SPARE_DIR)/final.odb
	@$(SPARE_CHECK_ENV) $(call run_check,scripts/clock_skew.tcl,$(SPARE_DIR)/logs/clock_skew.log)

spare_gated_hold: $(SPARE_DIR)/final.odb
	@$(SPARE_CHECK_ENV) $(call run_check,scripts/gated_hold.tcl,$(SPARE_DIR)/logs/gated_hold.log)

# scan and reset testbenches of 1.2's copy on 1.4's routed netlist
SPARE_SIM_DIR := $(SPARE_DIR)/sim

.PHONY: spare_scan_flush spare_reset_xprop

$(SPARE_SIM_DIR)/scan_chains.svh: $(SPARE_DIR)/7_stitch.chains
	$(call scan_chain_header,$<)

spare_scan_flush: $(SPARE_DIR)/final.v $(LP_SRC)/design.json $(CELL_MODELS) $(SPARE_SIM_DIR)/scan_chains.svh
	$(call run_gate_sim,nlc_scan_tb,$(CELL_MODELS) $(SRAM_MODELS) $(SPARE_DIR)/final.v $(LP_SRC)/tb/nlc_scan_tb.sv,+incdir+$(SPARE_SIM_DIR) $(SIM_PLUSARGS),flush,$(SPARE_DIR)/logs/scan_flush.log)

spare_reset_xprop: $(SPARE_DIR)/final.v $(LP_SRC)/design.json $(CELL_MODELS)
	$(call run_gate_sim,nlc_reset_tb,$(CELL_MODELS) $(SRAM_MODELS) $(SPARE_DIR)/final.v $(LP_SRC)/tb/nlc_reset_tb.sv,$(SIM_PLUSARGS),xprop,$(SPARE_DIR)/logs/reset_xprop.log)

# constraints and taps on the placed design, before routing
.PHONY: spare_early

spare_early: $(SPARE_DIR)/6_dpl.odb
	$(call run_early,$(SPARE_CONFIG),$(SPARE_DIR)/6_dpl.def,$(SPARE_DIR)/signoff_early,$(SPARE_DIR)/logs/early.log)

# equivalence of the placed netlist, spares and all, with the 1.2 RTL
.PHONY: spare_equiv spare_placed_proof

spare_equiv: $(SPARE_DIR)/6_dpl.v
	@mkdir -p $(SPARE_DIR)/placed_proof
	$(MAKE) spare_placed_proof PROOF_NETLIST=$(SPARE_DIR)/6_dpl.v PROOF_DIR=$(SPARE_DIR)/placed_proof

spare_placed_proof: RTL_FILES = $(LP_RTL)

spare_placed_proof:
	$(call run_equiv,$(PROOF_NETLIST),$(PROOF_DIR),$(PROOF_DIR)/equiv.log)

# own power breakdown, feed points and static drop at FF of 1.4, as for 1.2
SPARE_ACTIVITY ?= $(SIGNOFF_OUT)/spare_full/activity/activity.tcl

.PHONY: spare_power spare_feed_points spare_ir_ff

spare_power:
	@mkdir -p $(SPARE_DIR)/logs
	@$(SPARE_CHECK_ENV) CHECK_DB=$(SPARE_DIR)/final.odb POWER_CONFIG=$(SPARE_CONFIG) POWER_ACTIVITY=$(SPARE_ACTIVITY) $(call run_check,scripts/power.tcl,$(SPARE_DIR)/logs/power.log)

spare_feed_points:
	@mkdir -p $(SPARE_DIR)/logs
	@($(SPARE_CHECK_ENV) FEED_CONFIG=$(FEED_CONFIG) $(call run_check,scripts/feed_points.tcl,$(SPARE_DIR)/logs/feed_points.log)) && \
	  grep '^sources\.' $(SPARE_DIR)/logs/feed_points.log

spare_ir_ff:
	@mkdir -p $(SPARE_DIR)/logs
	@$(SPARE_CHECK_ENV) IR_CONFIG=$(SPARE_CONFIG) IR_ACTIVITY=$(SPARE_ACTIVITY) $(call run_check,scripts/ir_ff.tcl,$(SPARE_DIR)/logs/ir_ff.log)

# pictures of 1.4's placement with its units and spare clusters told apart
# and of its routed design, drawn from its DEF as it stands
doc/images/nlc_spare_routed.png: $(SPARE_DIR)/final.def scripts/image.tcl
	@mkdir -p $(SPARE_DIR)/logs
	IMAGE_DEF=$(SPARE_DIR)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image.tcl > $(SPARE_DIR)/logs/image_routed.log 2>&1 || { tail -20 $(SPARE_DIR)/logs/image_routed.log; exit 1; }

doc/images/nlc_spare_placed_units.png: $(SPARE_DIR)/final.def scripts/image_units.tcl scripts/units.tcl
	@mkdir -p $(SPARE_DIR)/logs
	IMAGE_DEF=$(SPARE_DIR)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image_units.tcl > $(SPARE_DIR)/logs/image_units.log 2>&1 || { tail -20 $(SPARE_DIR)/logs/image_units.log; exit 1; }

# bench, mutants and coverage of 1.4 are those of 1.2's RTL, which lp_bench
# runs; the sign-off of 1.4 runs its bench and gate simulation again
SPARE_SIGNOFF_ARGS ?=

# the 1.4 part of make signoff: the views, the own measurements on the placed
# and routed design and the sign-off, whose activity the static drop at FF and
# the power breakdown then take
signoff_1.4: lp_src spare_gds $(SPARE_DIR)/final.v doc/images/nlc_spare_routed.png doc/images/nlc_spare_placed_units.png
	$(MAKE) views RELEASE=1.4
	$(MAKE) spare_checks CHECK_DB=$(SPARE_DIR)/final.odb
	$(MAKE) spare_inventory spare_inventory_routed spare_reach
	$(MAKE) spare_clock_skew spare_gated_hold spare_scan_flush spare_reset_xprop spare_reset_events
	signoff run $(SPARE_CONFIG) $(SPARE_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/spare_full; \
	status=$$?; $(MAKE) spare_ir_ff spare_power && $(MAKE) views_check port_timing RELEASE=1.4 && exit $$status

# the spare checks on bad copies of 1.4's databases, written by
# scripts/spare_faults.tcl, each of which must fail its check
SPARE_FAULT_DIR := $(SPARE_DIR)/faults

define spare_probe
$(SPARE_CHECK_ENV) FAULT=$(1) FAULT_DB=$(2) FAULT_OUT=$(SPARE_FAULT_DIR)/$(1).odb $(call run_pnr,scripts/spare_faults.tcl,$(SPARE_FAULT_DIR)/$(1).log)
$(SPARE_CHECK_ENV) $(4) CHECK_DB=$(SPARE_FAULT_DIR)/$(1).odb $(PNR) -threads $(THREADS) -no_splash -exit scripts/$(3).tcl > $(SPARE_FAULT_DIR)/$(1)_$(3).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL) ' $(SPARE_FAULT_DIR)/$(1)_$(3).log || tail -5 $(SPARE_FAULT_DIR)/$(1)_$(3).log; \
  [ $$status -eq 1 ] && grep -q '^FAIL $(3): ' $(SPARE_FAULT_DIR)/$(1)_$(3).log
endef

.PHONY: spare_fault_probes

spare_fault_probes: $(SPARE_DIR)/7_stitch.odb $(SPARE_DIR)/final.odb
	@mkdir -p $(SPARE_FAULT_DIR)
	$(call spare_probe,tied_low,$(SPARE_DIR)/7_stitch.odb,spare_inventory,)
	$(call spare_probe,resized,$(SPARE_DIR)/7_stitch.odb,spare_inventory,)
	$(call spare_probe,removed,$(SPARE_DIR)/7_stitch.odb,spare_inventory,)
	$(call spare_probe,used,$(SPARE_DIR)/7_stitch.odb,spare_inventory,)
	$(call spare_probe,strayed,$(SPARE_DIR)/7_stitch.odb,spare_inventory,)
	$(call spare_probe,moved_far,$(SPARE_DIR)/final.odb,spare_reach,)
	$(call spare_probe,unknown_release,$(SPARE_DIR)/final.odb,clock_skew,CHECK_RELEASE=1.5)

# base layers of 1.4 and the metal-only stage
# the digest of 1.4's base layers (every cell's master, place and
# orientation, taps, end caps and fill) is committed at its release in
# eco/nlc_spare.base, written by spare_base from the release build. The
# metal-only stage fails unless the database that it starts from matches it
SPARE_BASE := eco/$(SPARE).base

.PHONY: spare_base spare_base_check

spare_base: $(SPARE_DIR)/final.odb scripts/base_digest.py
	python3 scripts/base_digest.py --write $(SPARE_BASE) $(SPARE_DIR)/final.def

spare_base_check: scripts/base_digest.py
	python3 scripts/base_digest.py --check $(SPARE_BASE) $(SPARE_DIR)/final.def

# the metal-only stage on 1.4's routed design: the edits on the database,
# the route of the changed nets in a scratch session from the edited DEF with
# every other net held as special wiring, their wiring spliced into the edited
# DEF, and the checks and timing of the result: $(1) change file, $(2) output
# folder, $(3) release that the database names
METAL_SCRIPTS := flow/metal_eco.tcl flow/metal_route.tcl flow/metal_final.tcl flow/metal_common.tcl \
  flow/metal_settings.tcl flow/metal_splice.py scripts/base_digest.py
METAL_INPUTS = $(SPARE_DIR)/final.odb $(SPARE_BASE) $(METAL_SCRIPTS) $(SPARE_STAGE_SETTINGS) $(SDC_FILE) \
  constraints/nlc_shift.sdc $(SDC_ARRIVAL)

define metal_stage
$(call metal_stage_on,$(1),$(2),$(3),$(SPARE_DIR),$(SPARE_BASE))
endef

# the same on another base: $(4) folder of the routed base, $(5) its digest
define metal_stage_on
@mkdir -p $(2)/logs $(2)/reports
rm -f $(2)/final.odb $(2)/final.def
METAL_START=$(4)/final.odb METAL_CHANGE=$(1) METAL_OUT=$(2) METAL_BASE=$(5) \
  $(call run_pnr,flow/metal_eco.tcl,$(2)/logs/metal_eco.log)
METAL_OUT=$(2) $(call run_pnr,flow/metal_route.tcl,$(2)/logs/metal_route.log)
python3 flow/metal_splice.py $(2)/edits.def $(2)/reports/scratch.def $(2)/reports/touched.txt $(2)/reports/spliced.def
METAL_START=$(4)/final.odb METAL_OUT=$(2) METAL_BASE=$(5) METAL_RELEASE=$(3) \
  $(call run_pnr,flow/metal_final.tcl,$(2)/logs/metal_final.log)
@grep -E '^(metal_eco: |MISS )' $(2)/logs/metal_final.log
endef

# a metal-only database's stream and netlist: $(1) folder, $(2) settings of
# its base, 1.4's unless given
define metal_views
$(1)/final_gds.stamp: $(1)/final.odb flow/gds.py FORCE
	$$(call stamp,$(1)/final.def $(1)/final.views flow/gds.py $$(TECHNOLOGY_FILE),$$(shell klayout -v))

$(1)/final.gds: $(1)/final_gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(1)/final.def -rd views=$(1)/final.views \
	  -rd technology_file=$$(TECHNOLOGY_FILE) -rd gds_file=$$@ > $(1)/logs/final_gds.log 2>&1 || { tail -20 $(1)/logs/final_gds.log; exit 1; }

$(1)/final.v: $(1)/final.odb flow/final_netlist.tcl $$(SETTINGS)
	$$(call run_pnr,flow/final_netlist.tcl,$(1)/logs/final_netlist.log)

$(1)/final.stamp $(1)/final.odb $(1)/final_gds.stamp $(1)/final.gds $(1)/final.v: BUILD_DIR = $(1)
$(1)/final.odb $(1)/final.v: RELEASE_SETTINGS = $(if $(2),$(2),$$(SPARE_SETTINGS))
endef

# the rehearsal of a metal-only change on a copy of 1.4's routed design, with
# the change file eco/nlc_spare_rehearsal.change. It is no release
REHEARSAL := nlc_spare_rehearsal
REHEARSAL_DIR := build/$(REHEARSAL)
REHEARSAL_CHANGE := eco/$(REHEARSAL).change
REHEARSAL_CONFIG := signoff/$(REHEARSAL).toml

.PHONY: rehearsal_final rehearsal_gds rehearsal_signoff rehearsal_bad_base

rehearsal_final: $(REHEARSAL_DIR)/final.odb
rehearsal_gds: $(REHEARSAL_DIR)/final.gds

$(REHEARSAL_DIR)/final.stamp: $(METAL_INPUTS) $(REHEARSAL_CHANGE) FORCE
	$(call stamp,$(METAL_INPUTS) $(REHEARSAL_CHANGE))

$(REHEARSAL_DIR)/final.odb: $(REHEARSAL_DIR)/final.stamp
	$(call metal_stage,$(REHEARSAL_CHANGE),$(REHEARSAL_DIR),1.4)

$(eval $(call metal_views,$(REHEARSAL_DIR)))

# the stage on a copy of 1.4's DEF with its first spare moved by three sites
# must stop at the base check and write nothing
REHEARSAL_PROBE_DIR := $(REHEARSAL_DIR)/bad_base

rehearsal_bad_base: $(SPARE_DIR)/final.odb $(SPARE_BASE) $(METAL_SCRIPTS)
	@mkdir -p $(REHEARSAL_PROBE_DIR)/start $(REHEARSAL_PROBE_DIR)/out
	rm -f $(REHEARSAL_PROBE_DIR)/out/final.odb
	awk '!moved && /^ *- spare_c[0-9]+_/ && /(PLACED|FIXED) \(/ && match($$0, /\( -?[0-9]+ /) { \
	  x = substr($$0, RSTART + 2, RLENGTH - 3); $$0 = substr($$0, 1, RSTART + 1) (x + 162) substr($$0, RSTART + RLENGTH - 1); moved = 1 } \
	  { print } END { exit !moved }' $(SPARE_DIR)/final.def > $(REHEARSAL_PROBE_DIR)/start/final.def
	ln -sf $(abspath $(SPARE_DIR)/final.odb) $(REHEARSAL_PROBE_DIR)/start/final.odb
	@BUILD_DIR=$(REHEARSAL_PROBE_DIR)/out METAL_START=$(REHEARSAL_PROBE_DIR)/start/final.odb METAL_CHANGE=$(REHEARSAL_CHANGE) \
	  METAL_OUT=$(REHEARSAL_PROBE_DIR)/out METAL_BASE=$(SPARE_BASE) $(PNR) -threads $(THREADS) -no_splash -exit flow/metal_eco.tcl \
	  > $(REHEARSAL_PROBE_DIR)/metal_eco.log 2>&1; status=$$?; grep -E '^(FAIL base_digest|Error)' $(REHEARSAL_PROBE_DIR)/metal_eco.log; \
	  [ $$status -ne 0 ] && grep -q '^FAIL base_digest: spares differ' $(REHEARSAL_PROBE_DIR)/metal_eco.log && \
	  [ ! -e $(REHEARSAL_PROBE_DIR)/out/final.odb ]

# the rehearsal's sign-off: its frozen base layers, pins and outline against
# 1.4's routed design, equivalence, timing, layout, DRC and LVS
REHEARSAL_CHECKS := frozen,equiv,rtl,structure,crossings,placement,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,drc,lvs

rehearsal_signoff: rehearsal_gds $(REHEARSAL_DIR)/final.v
	signoff run $(REHEARSAL_CONFIG) --only $(REHEARSAL_CHECKS) --out $(SIGNOFF_OUT)/spare_rehearsal

# the part of make signoff after 1.4: the stage on the rebuilt 1.4 checked
# against the committed digest, the probe on a moved spare and the sign-off
signoff_rehearsal: signoff_1.4
	$(MAKE) spare_base_check
	$(MAKE) rehearsal_gds $(REHEARSAL_DIR)/final.v
	$(MAKE) rehearsal_bad_base rehearsal_inventory
	$(MAKE) rehearsal_signoff

# the stage's commands that build a chain of spares, rehearsed on a copy of
# 1.4: two spare inverters in series on a net with slack, one of its two
# loads moved to the second. It is no release
CHAIN := nlc_spare_chain
CHAIN_DIR := build/$(CHAIN)
CHAIN_CHANGE := eco/$(CHAIN).change
CHAIN_CONFIG := signoff/$(CHAIN).toml

.PHONY: chain_gds chain_signoff metal_bad_lines

chain_gds: $(CHAIN_DIR)/final.gds

$(CHAIN_DIR)/final.stamp: $(METAL_INPUTS) $(CHAIN_CHANGE) FORCE
	$(call stamp,$(METAL_INPUTS) $(CHAIN_CHANGE))

$(CHAIN_DIR)/final.odb: $(CHAIN_DIR)/final.stamp
	$(call metal_stage,$(CHAIN_CHANGE),$(CHAIN_DIR),1.4)

$(eval $(call metal_views,$(CHAIN_DIR)))

chain_signoff: chain_gds $(CHAIN_DIR)/final.v
	signoff run $(CHAIN_CONFIG) --only frozen,equiv,rtl --out $(SIGNOFF_OUT)/spare_chain

# the stage on change files with one bad line each, which must stop it with
# the message given and write no database: file, then message with + for
# spaces
METAL_BAD_DIR := $(CHAIN_DIR)/bad_lines
METAL_BAD_LINES := \
  unreadable.change:be+read \
  input_as_driver.change:is+no+output \
  driven_output.change:is+not+open \
  foreign_pin.change:is+not+on \
  old_net.change:is+no+net+of+this+change \
  no_load.change:ends+with

metal_bad_lines: $(SPARE_DIR)/final.odb $(SPARE_BASE) $(METAL_SCRIPTS)
	@mkdir -p $(METAL_BAD_DIR)
	@for item in $(METAL_BAD_LINES); do \
	  file=$${item%%:*}; message=$$(echo $${item#*:} | tr + ' '); rm -rf $(METAL_BAD_DIR)/$${file%.change}; \
	  METAL_START=$(SPARE_DIR)/final.odb METAL_CHANGE=tests/cases/metal/$$file METAL_OUT=$(METAL_BAD_DIR)/$${file%.change} \
	    METAL_BASE=$(SPARE_BASE) BUILD_DIR=$(METAL_BAD_DIR) RELEASE_SETTINGS=$(SPARE_SETTINGS) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/metal_eco.tcl > $(METAL_BAD_DIR)/$${file%.change}.log 2>&1; status=$$?; \
	  line=$$(grep -m 1 -E '^Error: ' $(METAL_BAD_DIR)/$${file%.change}.log); echo "$$file: exit $$status: $$line"; \
	  [ $$status -ne 0 ] && echo "$$line" | grep -q "metal_eco: .*$$message" && \
	    [ ! -e $(METAL_BAD_DIR)/$${file%.change}/edits.odb ] || { echo "metal_bad_lines: $$file was not refused as expected" >&2; exit 1; }; \
	done

# release 1.4.1: 1.4 changed in metal on its spare cells, so that a valid
# block that ends at shift 0 is skipped. Its patch applies after 1.1's and
# 1.2's to a copy of its own, whose RTL is synthesized for the equivalence
# proof of the metal-only layout
SPARE_ECO1 := nlc_spare_eco1
SPARE_ECO1_DIR := build/$(SPARE_ECO1)
SPARE_ECO1_SRC := $(SPARE_ECO1_DIR)/src
SPARE_ECO1_PATCH := eco/$(SPARE_ECO1).patch
SPARE_ECO1_CONFIG := signoff/$(SPARE_ECO1).toml
SPARE_ECO1_CHANGE := eco/$(SPARE_ECO1).change
SPARE_ECO1_RTL = $(sort $(wildcard $(SPARE_ECO1_SRC)/rtl/*.v))

.PHONY: spare_eco1_src spare_eco1_synth spare_eco1_model spare_eco1_bench spare_eco1_bench_on_1.4

spare_eco1_src: $(SPARE_ECO1_SRC)/design.json
spare_eco1_synth: $(SPARE_ECO1_DIR)/1_synth.v

$(SPARE_ECO1_DIR)/src.stamp: $(ECO_PATCH) $(LP_PATCH) $(SPARE_ECO1_PATCH) $(ECO_BASE) FORCE
	$(call stamp,$(ECO_PATCH) $(LP_PATCH) $(SPARE_ECO1_PATCH) $(ECO_BASE))

$(SPARE_ECO1_SRC)/design.json: $(SPARE_ECO1_DIR)/src.stamp
	rm -rf $(SPARE_ECO1_SRC)
	mkdir -p $(SPARE_ECO1_SRC)
	cp -r rtl tb model tests design.json $(SPARE_ECO1_SRC)/
	patch -p1 -s -d $(SPARE_ECO1_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	patch -p1 -s -d $(SPARE_ECO1_SRC) --no-backup-if-mismatch < $(LP_PATCH)
	patch -p1 -s -d $(SPARE_ECO1_SRC) --no-backup-if-mismatch < $(SPARE_ECO1_PATCH)

# synthesis of the 1.4.1 copy, as 1.2's
$(SPARE_ECO1_DIR)/1_synth.stamp $(SPARE_ECO1_DIR)/1_synth.v: RTL_FILES = $(SPARE_ECO1_RTL)

$(SPARE_ECO1_DIR)/1_synth.stamp: $(SPARE_ECO1_SRC)/design.json $(SDC_FILE) tools/synth.tcl FORCE
	$(depth_3_only)
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SDC_ARRIVAL) tools/synth.tcl,DEPTH=$(DEPTH) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(SPARE_ECO1_DIR)/1_synth.v: $(SPARE_ECO1_DIR)/1_synth.stamp
	@mkdir -p $(SPARE_ECO1_DIR)/logs $(SPARE_ECO1_DIR)/reports
	$(call run_synth,$@,$(SPARE_ECO1_DIR)/reports/1_synth,$(SPARE_ECO1_DIR)/logs/1_synth.log)

# model tests and bench, mutants and coverage of the patched copy
spare_eco1_model: $(SPARE_ECO1_SRC)/design.json
	python3 -m unittest discover -s $(SPARE_ECO1_SRC)/model -p 'test_*.py'

spare_eco1_bench: $(SPARE_ECO1_SRC)/design.json
	signoff run $(SPARE_ECO1_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/spare_eco1_bench

# the run shift_zero of the 1.4.1 testbench on 1.4's routed netlist, whose
# estimator steps at shift 0, and on the 1.4.1 RTL. It passes only when the
# netlist fails at the first block at shift 0 and the RTL passes. The netlist
# is taken as it stands, since its stamp would otherwise start 1.4's layout
SPARE_ECO1_PROBE := $(SPARE_ECO1_DIR)/bench_on_1.4
SPARE_ECO1_STEPPED := EST_STATUS after a valid block at shift 0 after reset reads

spare_eco1_bench_on_1.4: $(SPARE_ECO1_SRC)/design.json
	@[ -s $(SPARE_DIR)/final.v ] || { echo "spare_eco1_bench_on_1.4: $(SPARE_DIR)/final.v is missing" >&2; exit 1; }
	$(call build_bench,$(SPARE_ECO1_RTL),$(SPARE_ECO1_SRC)/tb,$(SPARE_ECO1_PROBE)/rtl)
	$(call build_bench,$(SPARE_DIR)/final.v,$(SPARE_ECO1_SRC)/tb,$(SPARE_ECO1_PROBE)/final)
	python3 scripts/bench_runs.py --run +test=shift_zero --expect pass \
	  --bench 1.4.1_rtl=$(SPARE_ECO1_PROBE)/rtl/obj/bench --work $(SPARE_ECO1_PROBE)/runs_rtl \
	  --table $(SPARE_ECO1_PROBE)/rtl.txt --title "run shift_zero of the 1.4.1 testbench on the 1.4.1 RTL (make spare_eco1_bench_on_1.4)"
	python3 scripts/bench_runs.py --run +test=shift_zero --expect 'fail:$(SPARE_ECO1_STEPPED)' \
	  --bench 1.4_routed=$(SPARE_ECO1_PROBE)/final/obj/bench --work $(SPARE_ECO1_PROBE)/runs_final \
	  --table $(SPARE_ECO1_PROBE)/final.txt --title "run shift_zero of the 1.4.1 testbench on 1.4's routed netlist (make spare_eco1_bench_on_1.4)"

# the metal-only layout of 1.4.1: 1.4's routed database with the change
# eco/nlc_spare_eco1.change wired in by the metal-only stage

.PHONY: spare_eco1_final spare_eco1_gds

spare_eco1_final: $(SPARE_ECO1_DIR)/final.odb
spare_eco1_gds: $(SPARE_ECO1_DIR)/final.gds

$(SPARE_ECO1_DIR)/final.stamp: $(METAL_INPUTS) $(SPARE_ECO1_CHANGE) FORCE
	$(call stamp,$(METAL_INPUTS) $(SPARE_ECO1_CHANGE))

$(SPARE_ECO1_DIR)/final.odb: $(SPARE_ECO1_DIR)/final.stamp
	$(call metal_stage,$(SPARE_ECO1_CHANGE),$(SPARE_ECO1_DIR),1.4.1)

$(eval $(call metal_views,$(SPARE_ECO1_DIR)))

# own measurements of 1.4.1 on its routed database, with 1.4's rules and
# chain table
SPARE_ECO1_CHECKS := $(addprefix spare_eco1_,$(CHECKS))
SPARE_ECO1_CHECK_ENV := BUILD_DIR=$(SPARE_ECO1_DIR) CHECK_DB=$(SPARE_ECO1_DIR)/final.odb CHECK_RELEASE=1.4.1 \
  RELEASE_SETTINGS=$(SPARE_SETTINGS) CHECK_CHAINS=$(SPARE_DIR)/7_stitch.chains

.PHONY: spare_eco1_checks $(SPARE_ECO1_CHECKS) spare_eco1_clock_skew spare_eco1_gated_hold spare_eco1_reach

spare_eco1_checks: $(SPARE_ECO1_CHECKS)

$(SPARE_ECO1_CHECKS): spare_eco1_%: $(SPARE_ECO1_DIR)/final.odb
	@$(SPARE_ECO1_CHECK_ENV) $(call run_check,scripts/$*.tcl,$(SPARE_ECO1_DIR)/logs/$*.log)

spare_eco1_clock_skew: $(SPARE_ECO1_DIR)/final.odb
	@$(SPARE_ECO1_CHECK_ENV) $(call run_check,scripts/clock_skew.tcl,$(SPARE_ECO1_DIR)/logs/clock_skew.log)

spare_eco1_gated_hold: $(SPARE_ECO1_DIR)/final.odb
	@$(SPARE_ECO1_CHECK_ENV) $(call run_check,scripts/gated_hold.tcl,$(SPARE_ECO1_DIR)/logs/gated_hold.log)

spare_eco1_reach: $(SPARE_ECO1_DIR)/final.odb
	@$(SPARE_ECO1_CHECK_ENV) $(call run_check,scripts/spare_reach.tcl,$(SPARE_ECO1_DIR)/logs/spare_reach.log)

# scan and reset testbenches of 1.4.1's copy on its routed netlist, with
# 1.4's chains
SPARE_ECO1_SIM_DIR := $(SPARE_ECO1_DIR)/sim

.PHONY: spare_eco1_scan_flush spare_eco1_reset_xprop

$(SPARE_ECO1_SIM_DIR)/scan_chains.svh: $(SPARE_DIR)/7_stitch.chains
	$(call scan_chain_header,$<)

spare_eco1_scan_flush: $(SPARE_ECO1_DIR)/final.v $(SPARE_ECO1_SRC)/design.json $(CELL_MODELS) $(SPARE_ECO1_SIM_DIR)/scan_chains.svh
	$(call run_gate_sim,nlc_scan_tb,$(CELL_MODELS) $(SRAM_MODELS) $(SPARE_ECO1_DIR)/final.v $(SPARE_ECO1_SRC)/tb/nlc_scan_tb.sv,+incdir+$(SPARE_ECO1_SIM_DIR) $(SIM_PLUSARGS),flush,$(SPARE_ECO1_DIR)/logs/scan_flush.log)

spare_eco1_reset_xprop: $(SPARE_ECO1_DIR)/final.v $(SPARE_ECO1_SRC)/design.json $(CELL_MODELS)
	$(call run_gate_sim,nlc_reset_tb,$(CELL_MODELS) $(SRAM_MODELS) $(SPARE_ECO1_DIR)/final.v $(SPARE_ECO1_SRC)/tb/nlc_reset_tb.sv,$(SIM_PLUSARGS),xprop,$(SPARE_ECO1_DIR)/logs/reset_xprop.log)

# proof of the metal-only netlist against the patched RTL, before the
# sign-off, in a make of its own like 1.1's
.PHONY: spare_eco1_equiv_final spare_eco1_proof

spare_eco1_equiv_final: $(SPARE_ECO1_DIR)/final.v $(SPARE_ECO1_SRC)/design.json
	@mkdir -p $(SPARE_ECO1_DIR)/final_proof
	$(MAKE) spare_eco1_proof PROOF_NETLIST=$(SPARE_ECO1_DIR)/final.v PROOF_DIR=$(SPARE_ECO1_DIR)/final_proof

spare_eco1_proof: RTL_FILES = $(sort $(wildcard $(SPARE_ECO1_SRC)/rtl/*.v))

spare_eco1_proof:
	$(call run_equiv,$(PROOF_NETLIST),$(PROOF_DIR),$(PROOF_DIR)/equiv.log)

# own power breakdown and static drop at FF of 1.4.1, on its sign-off's
# activity
SPARE_ECO1_ACTIVITY ?= $(SIGNOFF_OUT)/spare_eco1_full/activity/activity.tcl

.PHONY: spare_eco1_power spare_eco1_ir_ff

spare_eco1_power:
	@mkdir -p $(SPARE_ECO1_DIR)/logs
	@$(SPARE_ECO1_CHECK_ENV) POWER_CONFIG=$(SPARE_ECO1_CONFIG) POWER_ACTIVITY=$(SPARE_ECO1_ACTIVITY) $(call run_check,scripts/power.tcl,$(SPARE_ECO1_DIR)/logs/power.log)

spare_eco1_ir_ff:
	@mkdir -p $(SPARE_ECO1_DIR)/logs
	@$(SPARE_ECO1_CHECK_ENV) IR_CONFIG=$(SPARE_ECO1_CONFIG) IR_ACTIVITY=$(SPARE_ECO1_ACTIVITY) $(call run_check,scripts/ir_ff.tcl,$(SPARE_ECO1_DIR)/logs/ir_ff.log)

# picture of 1.4.1's routed design with the spares that it uses marked
doc/images/nlc_spare_eco1_routed.png: $(SPARE_ECO1_DIR)/final.odb scripts/image_eco.tcl
	@{ echo 'instance'; grep -oE '^(connect|net) spare_c[0-9]+_[a-z0-9]+_[0-9]+' $(SPARE_ECO1_CHANGE) | awk '{ print $$2 }' | sort -u; } > $(SPARE_ECO1_DIR)/used_spares.txt
	IMAGE_DEF=$(SPARE_ECO1_DIR)/final.def IMAGE_CELLS=$(SPARE_ECO1_DIR)/used_spares.txt IMAGE_LABEL="spare cells wired in by release 1.4.1" \
	  IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image_eco.tcl > $(SPARE_ECO1_DIR)/logs/image_eco.log 2>&1 || { tail -20 $(SPARE_ECO1_DIR)/logs/image_eco.log; exit 1; }

# the 1.4.1 part of make signoff: the stage on the rebuilt 1.4 after its
# digest matched, the proof, the own measurements and simulations, and the
# sign-off, whose activity the drop at FF and the power breakdown then take
SPARE_ECO1_SIGNOFF_ARGS ?=

.PHONY: signoff_1.4.1

signoff_1.4.1: spare_gds spare_eco1_src
	$(MAKE) spare_base_check
	$(MAKE) spare_eco1_gds $(SPARE_ECO1_DIR)/final.v spare_eco1_synth doc/images/nlc_spare_eco1_routed.png
	$(MAKE) chain_signoff metal_bad_lines
	$(MAKE) spare_eco1_equiv_final
	$(MAKE) views RELEASE=1.4.1
	$(MAKE) spare_eco1_checks spare_eco1_inventory spare_eco1_reach spare_eco1_fault_probes metal_stage_probes
	$(MAKE) spare_eco1_clock_skew spare_eco1_gated_hold spare_eco1_scan_flush spare_eco1_reset_xprop spare_eco1_reset_events
	$(MAKE) spare_eco1_bench_on_1.4
	signoff run $(SPARE_ECO1_CONFIG) $(SPARE_ECO1_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/spare_eco1_full; \
	status=$$?; $(MAKE) spare_eco1_drc_windows drc_windows_probe spare_eco1_ir_ff spare_eco1_power && \
	  $(MAKE) views_check port_timing RELEASE=1.4.1 && exit $$status

# the stage's last session on bad copies of 1.4.1's spliced DEF, which must
# stop it: a net rerouted that the change doesn't touch, and a supply strap
# cut short by 36 nm
METAL_PROBE_DIR := $(SPARE_ECO1_DIR)/probes

.PHONY: metal_stage_probes

metal_stage_probes: $(SPARE_ECO1_DIR)/final.odb
	@for probe in stray supply; do \
	  dir=$(METAL_PROBE_DIR)/$$probe; rm -rf $$dir; mkdir -p $$dir/reports; \
	  cp $(SPARE_ECO1_DIR)/reports/touched.txt $(SPARE_ECO1_DIR)/reports/dont_touch.txt $(SPARE_ECO1_DIR)/reports/shapes_before.txt $$dir/reports/; \
	  if [ $$probe = stray ]; then \
	    grep -v ' _00101_$$' $(SPARE_ECO1_DIR)/reports/touched.txt > $$dir/reports/touched.txt; \
	    cp $(SPARE_ECO1_DIR)/reports/spliced.def $$dir/reports/spliced.def; expect='nets rerouted that the change doesn.t touch: _00101_'; \
	  else \
	    awk '!done && /^    - VDD / { vdd = 1 } vdd && !done && /NEW M5 [0-9]+ \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)$$/ { \
	      match($$0, / [0-9]+ \)$$/); $$0 = substr($$0, 1, RSTART) (substr($$0, RSTART + 1, RLENGTH - 3) - 36) " )"; done = 1 } \
	      { print } END { exit !done }' $(SPARE_ECO1_DIR)/reports/spliced.def > $$dir/reports/spliced.def || exit 1; \
	    expect='the special wires of VDD changed'; \
	  fi; \
	  METAL_START=$(SPARE_DIR)/final.odb METAL_OUT=$$dir METAL_BASE=$(SPARE_BASE) METAL_RELEASE=1.4.1 BUILD_DIR=$$dir RELEASE_SETTINGS=$(SPARE_SETTINGS) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/metal_final.tcl > $$dir/metal_final.log 2>&1; status=$$?; \
	  line=$$(grep -m 1 -E '^Error: ' $$dir/metal_final.log); echo "$$probe: exit $$status: $$line"; \
	  [ $$status -ne 0 ] && echo "$$line" | grep -qE "$$expect" && [ ! -e $$dir/final.odb ] || \
	    { echo "metal_stage_probes: $$probe was not refused as expected" >&2; exit 1; }; \
	done

# hold buffers of 1.2 and 1.4 traced to their endpoints, read from the
# routed databases as they stand; the trace only times them, so it takes
# fewer threads than the stages
HOLD_TRACE_DIR := build/hold_trace
HOLD_THREADS := 4

# $(1) build folder, $(2) settings, $(3) release, $(4) database of the tree
# stage, $(5) log folder, $(6) name of the run
define hold_trace_run
@mkdir -p $(HOLD_TRACE_DIR)
@BUILD_DIR=$(1) RELEASE_SETTINGS=$(2) CHECK_RELEASE=$(3) CHECK_DB=$(1)/final.odb HOLD_TREE_DEF=$(4) \
  HOLD_LOGGED="$(call hold_buffers_logged,$(5))" HOLD_TABLE=$(HOLD_TRACE_DIR)/$(6).tsv \
  $(PNR) -threads $(HOLD_THREADS) -no_splash -exit scripts/hold_buffers.tcl > $(HOLD_TRACE_DIR)/$(6).log 2>&1; \
  status=$$?; grep -E '^(hold_buffers: |by |group |miss: |PASS |FAIL )' $(HOLD_TRACE_DIR)/$(6).log || tail -5 $(HOLD_TRACE_DIR)/$(6).log; exit $$status
endef

.PHONY: hold_trace hold_trace_probe

hold_trace:
	$(call hold_trace_run,$(LP_DIR),$(LP_SETTINGS),1.2,$(LP_DIR)/8_cts.def,$(LP_DIR)/logs,hold_buffers_1.2)
	$(call hold_trace_run,$(SPARE_DIR),$(SPARE_SETTINGS),1.4,$(SPARE_DIR)/8_cts.def,$(SPARE_DIR)/logs,hold_buffers_1.4)

# 1.4's database against the tree stage and logs of 1.2 must fail
hold_trace_probe:
	-$(call hold_trace_run,$(SPARE_DIR),$(SPARE_SETTINGS),1.4,$(LP_DIR)/8_cts.def,$(LP_DIR)/logs,probe)
	@grep -q '^miss: 8_cts reports 1700 hold buffers inserted' $(HOLD_TRACE_DIR)/probe.log && grep -q '^FAIL hold_buffers: ' $(HOLD_TRACE_DIR)/probe.log

# spare inventory of a metal-only change
# 1.4's final DEF stands for the base once it matches the committed digest.
# The spares that the change file names may leave their ties and drive nets,
# and every other spare must keep 1.4's master, place and connections
REHEARSAL_CHECK_DIR ?= $(REHEARSAL_DIR)/checks

# the inventory only reads databases, so it takes fewer threads than the
# stages, whose results depend on THREADS
INVENTORY_THREADS := 4
METAL_INVENTORY_ENV = BUILD_DIR=$(SPARE_DIR) RELEASE_SETTINGS=$(SPARE_SETTINGS) CHECK_BASE=$(SPARE_BASE) CHECK_BASE_DEF=$(SPARE_DIR)/final.def

# $(1) database, $(2) change file, $(3) release, $(4) log
define metal_inventory
@mkdir -p $(dir $(4))
@$(METAL_INVENTORY_ENV) CHECK_DB=$(1) CHECK_CHANGE=$(2) CHECK_RELEASE=$(3) \
  $(PNR) -threads $(INVENTORY_THREADS) -no_splash -exit scripts/spare_inventory.tcl > $(4) 2>&1; \
  status=$$?; grep -E '^(note: |PASS |FAIL )' $(4) || tail -5 $(4); exit $$status
endef

# a fault written into a copy of a metal-only database must fail the
# inventory, and its FAIL line must name the fault: $(1) fault, $(2) database,
# $(3) change file, $(4) release, $(5) folder, $(6) pattern of the FAIL line
define metal_probe
@mkdir -p $(5)
@rm -f $(5)/$(1).odb
@$(METAL_INVENTORY_ENV) FAULT=$(1) FAULT_DB=$(2) FAULT_OUT=$(5)/$(1).odb \
  $(PNR) -threads $(INVENTORY_THREADS) -no_splash -exit scripts/spare_faults.tcl > $(5)/$(1).log 2>&1 || { tail -5 $(5)/$(1).log; exit 1; }
@grep '^spare_faults: ' $(5)/$(1).log
@$(METAL_INVENTORY_ENV) CHECK_DB=$(5)/$(1).odb CHECK_CHANGE=$(3) CHECK_RELEASE=$(4) \
  $(PNR) -threads $(INVENTORY_THREADS) -no_splash -exit scripts/spare_inventory.tcl > $(5)/$(1)_spare_inventory.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL) ' $(5)/$(1)_spare_inventory.log || tail -5 $(5)/$(1)_spare_inventory.log; \
  [ $$status -eq 1 ] && grep -Eq '^FAIL spare_inventory: .*$(6)' $(5)/$(1)_spare_inventory.log
endef

.PHONY: spare_eco1_inventory spare_eco1_fault_probes rehearsal_inventory rehearsal_fault_probes

spare_eco1_inventory: $(SPARE_ECO1_DIR)/final.odb
	$(call metal_inventory,$(SPARE_ECO1_DIR)/final.odb,$(SPARE_ECO1_CHANGE),1.4.1,$(SPARE_ECO1_DIR)/logs/spare_inventory.log)

spare_eco1_fault_probes: $(SPARE_ECO1_DIR)/final.odb
	$(call metal_probe,unnamed_used,$(SPARE_ECO1_DIR)/final.odb,$(SPARE_ECO1_CHANGE),1.4.1,$(SPARE_ECO1_DIR)/faults,is not named in)
	$(call metal_probe,retied,$(SPARE_ECO1_DIR)/final.odb,$(SPARE_ECO1_CHANGE),1.4.1,$(SPARE_ECO1_DIR)/faults,moved from [^ ]+_high to [^ ]+_low)

# the same on the rehearsal, which names release 1.4. Its database is read as
# it stands and never rebuilt from here
rehearsal_inventory:
	$(call metal_inventory,$(REHEARSAL_DIR)/final.odb,$(REHEARSAL_CHANGE),1.4,$(REHEARSAL_CHECK_DIR)/spare_inventory.log)

rehearsal_fault_probes:
	$(call metal_probe,unnamed_used,$(REHEARSAL_DIR)/final.odb,$(REHEARSAL_CHANGE),1.4,$(REHEARSAL_CHECK_DIR)/faults,is not named in)
	$(call metal_probe,retied,$(REHEARSAL_DIR)/final.odb,$(REHEARSAL_CHANGE),1.4,$(REHEARSAL_CHECK_DIR)/faults,moved from [^ ]+_high to [^ ]+_low)

# own DRC of the windows that a metal-only change touches. The rules name no
# GDS or sign-off folder as a prerequisite, so that they never start a build,
# and are run after both
DRC_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
DRC_JOBS ?= 4
DRC_WINDOWS := $(DRC_PYTHON) scripts/drc_windows.py --jobs $(DRC_JOBS)
DRC_WINDOWS_OUT ?= build/drc_windows

.PHONY: spare_eco1_drc_windows rehearsal_drc_windows drc_windows_probe

# 1.4.1 runs every window that holds a changed shape, the drawn ones too,
# since the sign-off judges only some of the deck's rules
spare_eco1_drc_windows: scripts/drc_windows.py
	@mkdir -p $(DRC_WINDOWS_OUT)
	@$(DRC_WINDOWS) --all-windows $(SPARE_DIR)/final.gds $(SPARE_ECO1_DIR)/final.gds $(SIGNOFF_OUT)/spare_eco1_full/drc nlc \
	  $(SPARE_ECO1_DIR)/drc_windows > $(DRC_WINDOWS_OUT)/spare_eco1.log 2>&1; status=$$?; \
	  cat $(DRC_WINDOWS_OUT)/spare_eco1.log; exit $$status

# the rehearsal's changes lie in a window that the sign-off drew, so the deck
# runs there only with --all-windows
rehearsal_drc_windows: scripts/drc_windows.py
	@mkdir -p $(DRC_WINDOWS_OUT)
	@$(DRC_WINDOWS) --all-windows build/nlc_spare/final.gds build/nlc_spare_rehearsal/final.gds \
	  build/signoff/spare_rehearsal/drc nlc $(DRC_WINDOWS_OUT)/rehearsal > $(DRC_WINDOWS_OUT)/rehearsal.log 2>&1; \
	  status=$$?; cat $(DRC_WINDOWS_OUT)/rehearsal.log; exit $$status

# an M2 bar 10 nm from a wire in the rehearsal's changed window must fail the
# check with new M2 spacing markers, all of them on the bar
drc_windows_probe: scripts/drc_windows.py
	@mkdir -p $(DRC_WINDOWS_OUT)
	@$(DRC_WINDOWS) --all-windows --plant build/nlc_spare/final.gds build/nlc_spare_rehearsal/final.gds \
	  build/signoff/spare_rehearsal/drc nlc $(DRC_WINDOWS_OUT)/probe > $(DRC_WINDOWS_OUT)/probe.log 2>&1; \
	  status=$$?; grep -E '^(planted|new marker|FAIL|PASS)[: ]' $(DRC_WINDOWS_OUT)/probe.log || tail -20 $(DRC_WINDOWS_OUT)/probe.log; \
	  [ $$status -eq 1 ] && grep -q '^planted fault found: M2\.S\.' $(DRC_WINDOWS_OUT)/probe.log && \
	  grep -q '^FAIL drc_windows: new markers in (12, 1) .*M2\.S\.' $(DRC_WINDOWS_OUT)/probe.log && \
	  [ "$$(grep -c '^new marker: ' $(DRC_WINDOWS_OUT)/probe.log)" = "$$(grep -c '^planted fault found: ' $(DRC_WINDOWS_OUT)/probe.log)" ]

# four-state reset run with register reads, on each release's routed netlist
# The netlists are checked in the recipe and are not prerequisites, because
# their rules date them against the routed databases and settings and would
# start a layout stage. Each target runs the testbench twice: reads after the
# idle run, and an EVENTS read presented in the first hclk cycle after the
# release. Logs go to each release's logs folder, or all into
# RESET_EVENTS_LOG_DIR when it is set
RESET_EVENTS_TB := tb/nlc_reset_events_tb.sv
RESET_EVENTS_LOG_DIR ?=

# $(1) netlist, $(2) release folder, $(3) plusargs
define reset_events
@[ -s $(1) ] || { echo "$@: $(1) is missing" >&2; exit 1; }
$(call run_gate_sim,nlc_reset_events_tb,$(CELL_MODELS) $(SRAM_MODELS) $(1) $(RESET_EVENTS_TB),$(3) $(SIM_PLUSARGS),events,$(if $(RESET_EVENTS_LOG_DIR),$(RESET_EVENTS_LOG_DIR)/$@,$(2)/logs/reset_events).log)
$(call run_gate_sim,nlc_reset_events_tb,$(CELL_MODELS) $(SRAM_MODELS) $(1) $(RESET_EVENTS_TB),+first_read $(3) $(SIM_PLUSARGS),events,$(if $(RESET_EVENTS_LOG_DIR),$(RESET_EVENTS_LOG_DIR)/$@,$(2)/logs/reset_events)_first_read.log)
endef

.PHONY: reset_events eco_reset_events lp_reset_events fast_reset_events spare_reset_events spare_eco1_reset_events \
  reset_events_probe

reset_events: $(RESET_EVENTS_TB) $(CELL_MODELS)
	$(call reset_events,$(GATE_NETLIST),$(BUILD_DIR),)

eco_reset_events: $(RESET_EVENTS_TB) $(CELL_MODELS)
	$(call reset_events,$(ECO_NETLIST),$(ECO_DIR),)

lp_reset_events: $(RESET_EVENTS_TB) $(CELL_MODELS)
	$(call reset_events,$(LP_DIR)/final.v,$(LP_DIR),)

fast_reset_events: $(RESET_EVENTS_TB) $(CELL_MODELS)
	$(call reset_events,$(FAST_DIR)/final.v,$(FAST_DIR),+period_ns=0.909)

spare_reset_events: $(RESET_EVENTS_TB) $(CELL_MODELS)
	$(call reset_events,$(SPARE_DIR)/final.v,$(SPARE_DIR),)

spare_eco1_reset_events: $(RESET_EVENTS_TB) $(CELL_MODELS)
	$(call reset_events,$(SPARE_ECO1_DIR)/final.v,$(SPARE_ECO1_DIR),)

# bad copies of routed netlists in which one event flop has its D input cut
# to an undriven net, so that it never resets. Each run must fail and name
# the bit, so its own verdict is left to the checks of its log: $(1) name,
# $(2) netlist, $(3) flop instance, $(4) the failure line after its tag
RESET_EVENTS_PROBE_DIR ?= $(SPARE_ECO1_DIR)/reset_events_probe

define reset_events_probe
@[ -s $(2) ] || { echo "$@: $(2) is missing" >&2; exit 1; }
@mkdir -p $(RESET_EVENTS_PROBE_DIR)
@awk -v flop='$(subst \,\\,$(3))' ' \
  index($$0, " " flop " ") { found++; inside = 1; print "wire events_probe_open;" } \
  inside && /\.D\(/ { cut += sub(/\.D\([^)]*\)/, ".D(events_probe_open)") } \
  { print } \
  inside && /\);$$/ { inside = 0 } \
  END { if (found != 1 || cut != 1) { printf "%s: %d instances of %s and %d D inputs cut, not one\n", FILENAME, found, flop, cut > "/dev/stderr"; exit 1 } }' \
  $(2) > $(RESET_EVENTS_PROBE_DIR)/$(1).v || { rm -f $(RESET_EVENTS_PROBE_DIR)/$(1).v; exit 1; }
@diff $(2) $(RESET_EVENTS_PROBE_DIR)/$(1).v; [ $$? -eq 1 ]
$(call run_gate_sim,nlc_reset_events_tb,$(CELL_MODELS) $(SRAM_MODELS) $(RESET_EVENTS_PROBE_DIR)/$(1).v $(RESET_EVENTS_TB),$(SIM_PLUSARGS),events,$(RESET_EVENTS_PROBE_DIR)/$(1).log) || true
@grep -q '^events $(4)' $(RESET_EVENTS_PROBE_DIR)/$(1).log && \
  grep -E '^events ' $(RESET_EVENTS_PROBE_DIR)/$(1).log | tail -1 | grep -q '^events FAIL ' || \
  { echo "$@: $(1) did not fail with \"$(4)\"" >&2; exit 1; }
@echo "$@: $(1) fails with \"$(4)\""
endef

reset_events_probe: $(RESET_EVENTS_TB) $(CELL_MODELS)
	$(call reset_events_probe,lane2_saturated,$(SPARE_ECO1_DIR)/final.v,\u_regs.saturation_events[2]$$_SDFF_PP0_,EVENTS bit 7 (lane 2 saturated) reads x)
	$(call reset_events_probe,swap_in_capture,$(GATE_NETLIST),\u_regs.events[1]$$_SDFF_PP0_,EVENTS bit 1 (swap_in_capture) reads x)

# release 2.0: the DEPTH 2 derivative, 1.4.1's function at DEPTH 2 with a
# spare field in an outline of its own. Its patch applies after 1.1's, 1.2's
# and 1.4.1's to a copy of its own, which is synthesized and laid out with
# 1.4's flow and 2.0's settings on top of it.
# Every step of 2.0 runs in a make of its own with DEPTH=2 on its command
# line. A target-specific DEPTH would pass on to the prerequisites, and the
# synthesis stamps of 1.0 to 1.4.1 refuse any depth but 3
D2 := nlc_d2
D2_DIR := build/$(D2)
D2_SRC := $(D2_DIR)/src
D2_PATCH := eco/$(D2).patch
D2_CONFIG := signoff/$(D2).toml
D2_SETTINGS := flow/d2_settings.tcl
D2_STAGE_SETTINGS := $(SETTINGS) $(LP_SETTINGS) $(SPARE_SETTINGS) $(D2_SETTINGS)
D2_RTL = $(sort $(wildcard $(D2_SRC)/rtl/*.v))
D2_CHECK_ENV := BUILD_DIR=$(D2_DIR) CHECK_RELEASE=2.0 RELEASE_SETTINGS=$(D2_SETTINGS)

# DEPTH of a synthesized netlist and probes of 2.0's own checks on 1.2's and
# 1.4's builds, each of which must fail for the reason named. Their inputs
# are no prerequisites, so that a probe never starts a build of 1.2 or 1.4,
# and a missing input fails the probe. They only read databases, so they take
# the inventory's threads
DEPTH_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
DEPTH_CHECK := python3 scripts/netlist_depth.py
D2_PROBE_DIR ?= $(D2_DIR)/probes

.PHONY: d2_depth_probe floorplan_die_probe d2_inventory_probe d2_probes

d2_probes: d2_depth_probe floorplan_die_probe d2_inventory_probe

# 1.2's netlist, at DEPTH 3, held to DEPTH 2
d2_depth_probe: scripts/netlist_depth.py
	@mkdir -p $(D2_PROBE_DIR)
	@$(DEPTH_CHECK) --expect 2 $(LP_DIR)/1_synth.v $(DEPTH_LIBS) > $(D2_PROBE_DIR)/depth.log 2>&1; status=$$?; \
	  grep -E '^(DEPTH |PASS |FAIL )' $(D2_PROBE_DIR)/depth.log || tail -5 $(D2_PROBE_DIR)/depth.log; \
	  [ $$status -eq 1 ] && grep -q '^FAIL netlist_depth: .* is synthesized at DEPTH 3, not 2$$' $(D2_PROBE_DIR)/depth.log

# 1.4's placed design held to 2.0's die bound, which it must miss and
# nothing else
floorplan_die_probe:
	@mkdir -p $(D2_PROBE_DIR)
	@$(SPARE_CHECK_ENV) CHECK_DB=$(SPARE_DIR)/6_dpl.odb CHECK_DIE_LIMITS=signoff/$(D2).limits.toml \
	  $(PNR) -threads $(INVENTORY_THREADS) -no_splash -exit scripts/floorplan_check.tcl > $(D2_PROBE_DIR)/floorplan_die.log 2>&1; status=$$?; \
	  grep -E '^(die bound|miss: |PASS |FAIL )' $(D2_PROBE_DIR)/floorplan_die.log || tail -5 $(D2_PROBE_DIR)/floorplan_die.log; \
	  [ $$status -eq 1 ] && [ $$(grep -c '^miss: ' $(D2_PROBE_DIR)/floorplan_die.log) -eq 1 ] && \
	  grep -q '^miss: die area [0-9.]* um2 is over [0-9.]* um2 of signoff/$(D2).limits.toml$$' $(D2_PROBE_DIR)/floorplan_die.log

# 1.4's stitched design under 2.0's name, whose spare flops 1.4's spare
# stage clocked by its own rule, held to 2.0's rule of every spare flop on
# the clock of its nearest registers
d2_inventory_probe:
	@mkdir -p $(D2_PROBE_DIR)
	@rm -f $(D2_PROBE_DIR)/named_2.0.odb
	@$(SPARE_CHECK_ENV) FAULT=named_2.0 FAULT_DB=$(SPARE_DIR)/7_stitch.odb FAULT_OUT=$(D2_PROBE_DIR)/named_2.0.odb \
	  $(PNR) -threads $(INVENTORY_THREADS) -no_splash -exit scripts/spare_faults.tcl > $(D2_PROBE_DIR)/named_2.0.log 2>&1 || \
	  { tail -5 $(D2_PROBE_DIR)/named_2.0.log; exit 1; }
	@grep '^spare_faults: ' $(D2_PROBE_DIR)/named_2.0.log
	@$(D2_CHECK_ENV) CHECK_DB=$(D2_PROBE_DIR)/named_2.0.odb CHECK_CLUSTERS=$(SPARE_DIR)/5_spare.clusters \
	  CHECK_CHAINS=$(SPARE_DIR)/7_stitch.chains \
	  $(PNR) -threads $(INVENTORY_THREADS) -no_splash -exit scripts/spare_inventory.tcl > $(D2_PROBE_DIR)/named_2.0_spare_inventory.log 2>&1; \
	  status=$$?; grep -E '^(miss: |PASS |FAIL )' $(D2_PROBE_DIR)/named_2.0_spare_inventory.log || tail -5 $(D2_PROBE_DIR)/named_2.0_spare_inventory.log; \
	  misses=$$(grep -c '^miss: ' $(D2_PROBE_DIR)/named_2.0_spare_inventory.log); \
	  clock_misses=$$(grep -Ec '^miss: .*(is clocked from|split evenly)' $(D2_PROBE_DIR)/named_2.0_spare_inventory.log); \
	  [ $$status -eq 1 ] && [ $$misses -gt 0 ] && [ $$misses -eq $$clock_misses ]

D2_ECO1 := nlc_d2_eco1
D2_ECO1_PATCH := eco/$(D2_ECO1).patch
D2_ECO1_CONFIG := signoff/$(D2_ECO1).toml
D2_ECO1_CHANGE := eco/$(D2_ECO1).change
D2_ECO1_FLAG := spare_c25_flop_0
D2_CAPTURE_PATCH := eco/$(D2_ECO1)_capture.patch
D2_CAPTURE_CHANGE := eco/$(D2_ECO1)_capture.change

D2_TARGETS := d2_src d2_model d2_bench d2_synth d2_depth d2_floorplan d2_place d2_detail d2_stitch d2_cts d2_grt \
  d2_final d2_gds d2_netlist d2_checks d2_clock_skew d2_gated_hold d2_inventory d2_inventory_routed d2_reach \
  d2_scan_flush d2_reset_xprop d2_reset_events d2_early d2_equiv d2_power d2_feed_points d2_ir_ff d2_images d2_base d2_base_check \
  d2_hold_trace d2_hold_classes d2_replay signoff_2.0 $(addprefix d2_,$(CHECKS)) \
  d2_eco1_src d2_eco1_synth d2_eco1_final d2_eco1_gds d2_eco1_netlist d2_eco1_model d2_eco1_bench d2_eco1_bench_on_2.0 \
  d2_eco1_checks d2_eco1_clock_skew d2_eco1_gated_hold d2_eco1_reach d2_eco1_inventory d2_eco1_fault_probes \
  d2_eco1_scan_flush d2_eco1_reset_xprop d2_eco1_reset_events d2_eco1_reset_events_probe d2_eco1_equiv_synth d2_eco1_equiv_final \
  d2_eco1_power d2_eco1_ir_ff d2_eco1_drc_windows d2_eco1_event_src d2_eco1_event_final d2_eco1_capture_status d2_eco1_capture_status_rtl d2_eco1_open_probe \
  signoff_2.0.1 $(addprefix d2_eco1_,$(CHECKS))

.PHONY: $(D2_TARGETS)

ifneq ($(DEPTH),2)

$(D2_TARGETS):
	$(MAKE) DEPTH=2 $@

else

d2_src: $(D2_SRC)/design.json
d2_synth: $(D2_DIR)/1_synth.v
d2_floorplan: $(D2_DIR)/2_floorplan.odb
d2_place: $(D2_DIR)/5_spare.odb
d2_detail: $(D2_DIR)/6_dpl.odb
d2_stitch: $(D2_DIR)/7_stitch.odb
d2_cts: $(D2_DIR)/8_cts.odb
d2_grt: $(D2_DIR)/9_grt.odb
d2_final: $(D2_DIR)/final.odb
d2_gds: $(D2_DIR)/final.gds
d2_netlist: $(D2_DIR)/final.v

$(D2_DIR)/src.stamp: $(ECO_PATCH) $(LP_PATCH) $(SPARE_ECO1_PATCH) $(D2_PATCH) $(ECO_BASE) FORCE
	$(call stamp,$(ECO_PATCH) $(LP_PATCH) $(SPARE_ECO1_PATCH) $(D2_PATCH) $(ECO_BASE))

$(D2_SRC)/design.json: $(D2_DIR)/src.stamp
	rm -rf $(D2_SRC)
	mkdir -p $(D2_SRC)
	cp -r rtl tb model tests design.json $(D2_SRC)/
	patch -p1 -s -d $(D2_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	patch -p1 -s -d $(D2_SRC) --no-backup-if-mismatch < $(LP_PATCH)
	patch -p1 -s -d $(D2_SRC) --no-backup-if-mismatch < $(SPARE_ECO1_PATCH)
	patch -p1 -s -d $(D2_SRC) --no-backup-if-mismatch < $(D2_PATCH)

# model tests and bench, mutants and coverage of the 2.0 copy
d2_model: $(D2_SRC)/design.json
	python3 -m unittest discover -s $(D2_SRC)/model -p 'test_*.py'

d2_bench: $(D2_SRC)/design.json
	signoff run $(D2_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/d2_bench

# DEPTH of 2.0's synthesized netlist, read from its cells: the weight
# registers of each lane and the value that the bus reads at ID, with the
# cells' functions from the libraries
d2_depth: $(D2_DIR)/1_synth.v scripts/netlist_depth.py
	@mkdir -p $(D2_DIR)/logs
	@$(DEPTH_CHECK) --expect 2 $< $(DEPTH_LIBS) > $(D2_DIR)/logs/depth.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(D2_DIR)/logs/depth.log || tail -5 $(D2_DIR)/logs/depth.log; exit $$status

# replay length of the estimator at DEPTH 2: tb/nlc_replay_tb.sv drives one
# valid block through the ports and the bus and counts the clk cycles of each
# phase of the replay. Every figure must equal its expected value
D2_REPLAY_EXPECT ?= cycles=24726 pass1=4098 pass1_slots=2049 means=8 pass2=20510 pass2_slots=2051 \
  writeback=109 request=1 bank_rows=4 accumulators=20

d2_replay: $(D2_SRC)/design.json tb/nlc_replay_tb.sv tools/activity_srams.sv
	$(call run_replay_bench,$(D2_RTL),$(D2_SRC)/tb/nlc_tb_pkg.sv,$(addprefix +expect_,$(D2_REPLAY_EXPECT)),$(D2_DIR)/replay)

# synthesis of the 2.0 copy at DEPTH 2
$(D2_DIR)/1_synth.stamp $(D2_DIR)/1_synth.v: RTL_FILES = $(D2_RTL)

$(D2_DIR)/1_synth.stamp: $(D2_SRC)/design.json $(SDC_FILE) tools/synth.tcl FORCE
	$(depth_2_only)
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SDC_ARRIVAL) tools/synth.tcl,DEPTH=$(DEPTH) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(D2_DIR)/1_synth.v: $(D2_DIR)/1_synth.stamp
	@mkdir -p $(D2_DIR)/logs $(D2_DIR)/reports
	$(call run_synth,$@,$(D2_DIR)/reports/1_synth,$(D2_DIR)/logs/1_synth.log)

# layout stages of 2.0, 1.4's scripts on 2.0's folder with 2.0's settings
define d2_stage
$(D2_DIR)/$(1).stamp: $(2) flow/$(3).tcl $(D2_STAGE_SETTINGS) $(4) FORCE
	$$(call stamp,$(2) flow/$(3).tcl $(D2_STAGE_SETTINGS) $(4))

$(D2_DIR)/$(1).odb: $(D2_DIR)/$(1).stamp
	@mkdir -p $(D2_DIR)/logs $(D2_DIR)/reports
	$$(call run_pnr,flow/$(3).tcl,$(D2_DIR)/logs/$(1).log)

$(D2_DIR)/$(1).stamp $(D2_DIR)/$(1).odb: BUILD_DIR = $(D2_DIR)
$(D2_DIR)/$(1).odb: RELEASE_SETTINGS = $(D2_SETTINGS)
endef

$(eval $(call d2_stage,2_floorplan,$(D2_DIR)/1_synth.v,floorplan,flow/nlc.pins))
$(eval $(call d2_stage,3_pdn,$(D2_DIR)/2_floorplan.odb,pdn,))
$(eval $(call d2_stage,4_scan,$(D2_DIR)/3_pdn.odb,scan,))
$(eval $(call d2_stage,5_gpl,$(D2_DIR)/4_scan.odb,place,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call d2_stage,5_spare,$(D2_DIR)/5_gpl.odb,spare,))
$(eval $(call d2_stage,6_dpl,$(D2_DIR)/5_spare.odb,detail,$(SDC_FILE) $(SDC_ARRIVAL) flow/spare_clock.tcl))
$(eval $(call d2_stage,7_stitch,$(D2_DIR)/6_dpl.odb,stitch,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call d2_stage,8_cts,$(D2_DIR)/7_stitch.odb,cts,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call d2_stage,9_grt,$(D2_DIR)/8_cts.odb,route_global,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call d2_stage,10_route,$(D2_DIR)/9_grt.odb,route,$(SDC_FILE) $(SDC_ARRIVAL)))
$(eval $(call d2_stage,final,$(D2_DIR)/10_route.odb,fill,$(SDC_FILE) $(SDC_ARRIVAL)))

$(D2_DIR)/final_gds.stamp $(D2_DIR)/final.gds $(D2_DIR)/final.v $(D2_DIR)/6_dpl.v: BUILD_DIR = $(D2_DIR)
$(D2_DIR)/final.v $(D2_DIR)/6_dpl.v: RELEASE_SETTINGS = $(D2_SETTINGS)

$(D2_DIR)/final_gds.stamp: $(D2_DIR)/final.odb flow/gds.py FORCE
	$(call stamp,$(D2_DIR)/final.def $(D2_DIR)/final.views flow/gds.py $(TECHNOLOGY_FILE),$(shell klayout -v))

$(D2_DIR)/final.gds: $(D2_DIR)/final_gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(D2_DIR)/final.def -rd views=$(D2_DIR)/final.views \
	  -rd technology_file=$(TECHNOLOGY_FILE) -rd gds_file=$@ > $(D2_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(D2_DIR)/logs/final_gds.log; exit 1; }

$(D2_DIR)/final.v: $(D2_DIR)/final.odb flow/final_netlist.tcl $(SETTINGS)
	$(call run_pnr,flow/final_netlist.tcl,$(D2_DIR)/logs/final_netlist.log)

$(D2_DIR)/6_dpl.v: $(D2_DIR)/6_dpl.odb flow/netlist.tcl $(SETTINGS)
	$(call run_pnr,flow/netlist.tcl,$(D2_DIR)/logs/6_dpl_netlist.log)

$(D2_DIR)/7_stitch.chains: $(D2_DIR)/7_stitch.odb

# own measurements of 2.0, on the placed design or, given
# CHECK_DB=$(D2_DIR)/final.odb, on the routed one
D2_CHECKS := $(addprefix d2_,$(CHECKS))
.PHONY: $(D2_CHECKS)

d2_checks: $(D2_CHECKS)

$(D2_CHECKS): d2_%: $(D2_DIR)/6_dpl.odb
	@$(D2_CHECK_ENV) $(call run_check,scripts/$*.tcl,$(D2_DIR)/logs/$*.log)

d2_inventory: $(D2_DIR)/7_stitch.odb
	@$(D2_CHECK_ENV) $(call run_check,scripts/spare_inventory.tcl,$(D2_DIR)/logs/spare_inventory.log)

d2_inventory_routed: $(D2_DIR)/final.odb
	@$(D2_CHECK_ENV) CHECK_DB=$(D2_DIR)/final.odb $(call run_check,scripts/spare_inventory.tcl,$(D2_DIR)/logs/spare_inventory_routed.log)

d2_reach: $(if $(CHECK_DB),$(CHECK_DB),$(D2_DIR)/final.odb)
	@$(D2_CHECK_ENV) $(call run_check,scripts/spare_reach.tcl,$(D2_DIR)/logs/spare_reach.log)

d2_clock_skew: $(D2_DIR)/final.odb
	@$(D2_CHECK_ENV) $(call run_check,scripts/clock_skew.tcl,$(D2_DIR)/logs/clock_skew.log)

d2_gated_hold: $(D2_DIR)/final.odb
	@$(D2_CHECK_ENV) $(call run_check,scripts/gated_hold.tcl,$(D2_DIR)/logs/gated_hold.log)

# scan and reset testbenches of the 2.0 copy on its routed netlist
D2_SIM_DIR := $(D2_DIR)/sim

$(D2_SIM_DIR)/scan_chains.svh: $(D2_DIR)/7_stitch.chains
	$(call scan_chain_header,$<)

d2_scan_flush: $(D2_DIR)/final.v $(D2_SRC)/design.json $(CELL_MODELS) $(D2_SIM_DIR)/scan_chains.svh
	$(call run_gate_sim,nlc_scan_tb,$(CELL_MODELS) $(SRAM_MODELS) $(D2_DIR)/final.v $(D2_SRC)/tb/nlc_scan_tb.sv,+incdir+$(D2_SIM_DIR) $(SIM_PLUSARGS),flush,$(D2_DIR)/logs/scan_flush.log)

d2_reset_xprop: $(D2_DIR)/final.v $(D2_SRC)/design.json $(CELL_MODELS)
	$(call run_gate_sim,nlc_reset_tb,$(CELL_MODELS) $(SRAM_MODELS) $(D2_DIR)/final.v $(D2_SRC)/tb/nlc_reset_tb.sv,$(SIM_PLUSARGS),xprop,$(D2_DIR)/logs/reset_xprop.log)

d2_reset_events: $(RESET_EVENTS_TB) $(CELL_MODELS)
	$(call reset_events,$(D2_DIR)/final.v,$(D2_DIR),+depth=2)

# constraints and taps on the placed design, before routing
d2_early: $(D2_DIR)/6_dpl.odb
	$(call run_early,$(D2_CONFIG),$(D2_DIR)/6_dpl.def,$(D2_DIR)/signoff_early,$(D2_DIR)/logs/early.log)

# equivalence of the placed netlist with the 2.0 RTL at DEPTH 2
.PHONY: d2_placed_proof

d2_equiv: $(D2_DIR)/6_dpl.v
	@mkdir -p $(D2_DIR)/placed_proof
	$(MAKE) d2_placed_proof PROOF_NETLIST=$(D2_DIR)/6_dpl.v PROOF_DIR=$(D2_DIR)/placed_proof

d2_placed_proof: RTL_FILES = $(D2_RTL)

d2_placed_proof:
	$(call run_equiv,$(PROOF_NETLIST),$(PROOF_DIR),$(PROOF_DIR)/equiv.log)

# own power breakdown, feed points and static drop at FF of 2.0, on the
# activity of its own sign-off
D2_ACTIVITY ?= $(SIGNOFF_OUT)/d2_full/activity/activity.tcl

d2_power:
	@mkdir -p $(D2_DIR)/logs
	@$(D2_CHECK_ENV) CHECK_DB=$(D2_DIR)/final.odb POWER_CONFIG=$(D2_CONFIG) POWER_ACTIVITY=$(D2_ACTIVITY) $(call run_check,scripts/power.tcl,$(D2_DIR)/logs/power.log)

d2_feed_points:
	@mkdir -p $(D2_DIR)/logs
	@($(D2_CHECK_ENV) FEED_CONFIG=$(FEED_CONFIG) $(call run_check,scripts/feed_points.tcl,$(D2_DIR)/logs/feed_points.log)) && \
	  grep '^sources\.' $(D2_DIR)/logs/feed_points.log

d2_ir_ff:
	@mkdir -p $(D2_DIR)/logs
	@$(D2_CHECK_ENV) IR_CONFIG=$(D2_CONFIG) IR_ACTIVITY=$(D2_ACTIVITY) $(call run_check,scripts/ir_ff.tcl,$(D2_DIR)/logs/ir_ff.log)

# pictures of 2.0's placement by unit with its spare clusters and of its
# routed design
d2_images: doc/images/nlc_d2_routed.png doc/images/nlc_d2_placed_units.png

doc/images/nlc_d2_routed.png: $(D2_DIR)/final.def scripts/image.tcl
	@mkdir -p $(D2_DIR)/logs
	IMAGE_DEF=$(D2_DIR)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image.tcl > $(D2_DIR)/logs/image_routed.log 2>&1 || { tail -20 $(D2_DIR)/logs/image_routed.log; exit 1; }

doc/images/nlc_d2_placed_units.png: $(D2_DIR)/final.def scripts/image_units.tcl scripts/units.tcl
	@mkdir -p $(D2_DIR)/logs
	IMAGE_DEF=$(D2_DIR)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image_units.tcl > $(D2_DIR)/logs/image_units.log 2>&1 || { tail -20 $(D2_DIR)/logs/image_units.log; exit 1; }

# base digest of 2.0 for metal-only changes, written at its release
D2_BASE := eco/$(D2).base

d2_base: $(D2_DIR)/final.odb scripts/base_digest.py
	python3 scripts/base_digest.py --write $(D2_BASE) $(D2_DIR)/final.def

d2_base_check: scripts/base_digest.py
	python3 scripts/base_digest.py --check $(D2_BASE) $(D2_DIR)/final.def

# hold buffers of 2.0 traced to their endpoints, beside those of 1.2 and 1.4
.PHONY: d2_hold_trace d2_hold_classes

d2_hold_trace:
	$(call hold_trace_run,$(D2_DIR),$(D2_SETTINGS),2.0,$(D2_DIR)/8_cts.def,$(D2_DIR)/logs,hold_buffers_2.0)

# hold buffers of 1.2, 1.4 and 2.0 by the class of path that they pad, from
# the traces of each
d2_hold_classes:
	@python3 scripts/hold_classes.py 1.2=$(HOLD_TRACE_DIR)/hold_buffers_1.2.tsv 1.4=$(HOLD_TRACE_DIR)/hold_buffers_1.4.tsv \
	  2.0=$(HOLD_TRACE_DIR)/hold_buffers_2.0.tsv

D2_SIGNOFF_ARGS ?=

# the 2.0 part of make signoff: the views, the own measurements on the placed
# and routed design and the sign-off, whose activity the static drop at FF and
# the power breakdown then take
signoff_2.0: d2_src d2_gds d2_netlist d2_images
	$(MAKE) views RELEASE=2.0
	$(MAKE) d2_checks CHECK_DB=$(D2_DIR)/final.odb
	$(MAKE) d2_inventory d2_inventory_routed d2_reach
	$(MAKE) d2_clock_skew d2_gated_hold d2_scan_flush d2_reset_xprop d2_reset_events reset_events_probe
	$(MAKE) d2_depth d2_replay d2_probes d2_base_check
	$(MAKE) hold_trace d2_hold_trace
	$(MAKE) d2_hold_classes
	signoff run $(D2_CONFIG) $(D2_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/d2_full; \
	status=$$?; $(MAKE) d2_ir_ff d2_power && $(MAKE) views_check port_timing RELEASE=2.0 && exit $$status


# release 2.0.1: 2.0 changed in metal on its spare cells, a flop among them,
# so that EVENTS bit 9 records a valid block skipped at shift 0. Its patch
# applies after 2.0's to a copy of its own, whose RTL is synthesized at
# DEPTH 2 for the equivalence proof of the metal-only layout
D2_ECO1_DIR := build/$(D2_ECO1)
D2_ECO1_SRC := $(D2_ECO1_DIR)/src
D2_ECO1_RTL = $(sort $(wildcard $(D2_ECO1_SRC)/rtl/*.v))
D2_ECO1_CHECK_ENV := BUILD_DIR=$(D2_ECO1_DIR) CHECK_DB=$(D2_ECO1_DIR)/final.odb CHECK_RELEASE=2.0.1 \
  RELEASE_SETTINGS=$(D2_SETTINGS) CHECK_CHAINS=$(D2_DIR)/7_stitch.chains

d2_eco1_src: $(D2_ECO1_SRC)/design.json
d2_eco1_synth: $(D2_ECO1_DIR)/1_synth.v
d2_eco1_final: $(D2_ECO1_DIR)/final.odb
d2_eco1_gds: $(D2_ECO1_DIR)/final.gds
d2_eco1_netlist: $(D2_ECO1_DIR)/final.v

$(D2_ECO1_DIR)/src.stamp: $(ECO_PATCH) $(LP_PATCH) $(SPARE_ECO1_PATCH) $(D2_PATCH) $(D2_ECO1_PATCH) $(D2_CAPTURE_PATCH) $(ECO_BASE) FORCE
	$(call stamp,$(ECO_PATCH) $(LP_PATCH) $(SPARE_ECO1_PATCH) $(D2_PATCH) $(D2_ECO1_PATCH) $(D2_CAPTURE_PATCH) $(ECO_BASE))

$(D2_ECO1_SRC)/design.json: $(D2_ECO1_DIR)/src.stamp
	rm -rf $(D2_ECO1_SRC)
	mkdir -p $(D2_ECO1_SRC)
	cp -r rtl tb model tests design.json $(D2_ECO1_SRC)/
	patch -p1 -s -d $(D2_ECO1_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	patch -p1 -s -d $(D2_ECO1_SRC) --no-backup-if-mismatch < $(LP_PATCH)
	patch -p1 -s -d $(D2_ECO1_SRC) --no-backup-if-mismatch < $(SPARE_ECO1_PATCH)
	patch -p1 -s -d $(D2_ECO1_SRC) --no-backup-if-mismatch < $(D2_PATCH)
	patch -p1 -s -d $(D2_ECO1_SRC) --no-backup-if-mismatch < $(D2_ECO1_PATCH)
	patch -p1 -s -d $(D2_ECO1_SRC) --no-backup-if-mismatch < $(D2_CAPTURE_PATCH)

# model tests and bench, mutants and coverage of the 2.0.1 copy
d2_eco1_model: $(D2_ECO1_SRC)/design.json
	python3 -m unittest discover -s $(D2_ECO1_SRC)/model -p 'test_*.py'

d2_eco1_bench: $(D2_ECO1_SRC)/design.json
	signoff run $(D2_ECO1_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/d2_eco1_bench

# synthesis of the 2.0.1 copy at DEPTH 2, for the proofs and files.synth
$(D2_ECO1_DIR)/1_synth.stamp $(D2_ECO1_DIR)/1_synth.v: RTL_FILES = $(D2_ECO1_RTL)

$(D2_ECO1_DIR)/1_synth.stamp: $(D2_ECO1_SRC)/design.json $(SDC_FILE) tools/synth.tcl FORCE
	$(depth_2_only)
	$(call stamp,$(RTL_FILES) $(SDC_FILE) $(SDC_ARRIVAL) tools/synth.tcl,DEPTH=$(DEPTH) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(D2_ECO1_DIR)/1_synth.v: $(D2_ECO1_DIR)/1_synth.stamp
	@mkdir -p $(D2_ECO1_DIR)/logs $(D2_ECO1_DIR)/reports
	$(call run_synth,$@,$(D2_ECO1_DIR)/reports/1_synth,$(D2_ECO1_DIR)/logs/1_synth.log)

# the run shift_zero of the 2.0.1 testbench on 2.0's routed netlist, whose
# EVENTS bit 9 reads 0, and on the 2.0.1 RTL. It passes only when the netlist
# fails at the first raise and the RTL passes. The netlist is taken as it
# stands, since its stamp would otherwise start 2.0's layout
D2_ECO1_PROBE := $(D2_ECO1_DIR)/bench_on_2.0
D2_ECO1_UNRAISED ?= a valid block at shift 0 after reset: last block skipped read set before shift_zero_skip

d2_eco1_bench_on_2.0: $(D2_ECO1_SRC)/design.json
	@[ -s $(D2_DIR)/final.v ] || { echo "d2_eco1_bench_on_2.0: $(D2_DIR)/final.v is missing" >&2; exit 1; }
	$(call build_bench,$(D2_ECO1_RTL),$(D2_ECO1_SRC)/tb,$(D2_ECO1_PROBE)/rtl)
	$(call build_bench,$(D2_DIR)/final.v,$(D2_ECO1_SRC)/tb,$(D2_ECO1_PROBE)/final)
	python3 scripts/bench_runs.py --run +test=shift_zero --expect pass \
	  --bench 2.0.1_rtl=$(D2_ECO1_PROBE)/rtl/obj/bench --work $(D2_ECO1_PROBE)/runs_rtl \
	  --table $(D2_ECO1_PROBE)/rtl.txt --title "run shift_zero of the 2.0.1 testbench on the 2.0.1 RTL (make d2_eco1_bench_on_2.0)"
	python3 scripts/bench_runs.py --run +test=shift_zero --expect 'fail:$(D2_ECO1_UNRAISED)' \
	  --bench 2.0_routed=$(D2_ECO1_PROBE)/final/obj/bench --work $(D2_ECO1_PROBE)/runs_final \
	  --table $(D2_ECO1_PROBE)/final.txt --title "run shift_zero of the 2.0.1 testbench on 2.0's routed netlist (make d2_eco1_bench_on_2.0)"

# the metal-only layout of 2.0.1, in two stages on 2.0's routed database:
# the EVENTS bit of eco/nlc_d2_eco1.change, then the capture status of
# eco/nlc_d2_eco1_capture.change on its result. The first stage's folder
# also holds its RTL copy, without the capture patch
D2_ECO1_EVENT_DIR := $(D2_ECO1_DIR)/event
D2_ECO1_EVENT_SRC := $(D2_ECO1_EVENT_DIR)/src
D2_ECO1_EVENT_RTL = $(sort $(wildcard $(D2_ECO1_EVENT_SRC)/rtl/*.v))
D2_METAL_INPUTS = $(D2_BASE) $(METAL_SCRIPTS) $(D2_STAGE_SETTINGS) $(SDC_FILE) \
  constraints/nlc_shift.sdc $(SDC_ARRIVAL)

d2_eco1_event_src: $(D2_ECO1_EVENT_SRC)/design.json
d2_eco1_event_final: $(D2_ECO1_EVENT_DIR)/final.odb

$(D2_ECO1_EVENT_DIR)/src.stamp: $(ECO_PATCH) $(LP_PATCH) $(SPARE_ECO1_PATCH) $(D2_PATCH) $(D2_ECO1_PATCH) $(ECO_BASE) FORCE
	$(call stamp,$(ECO_PATCH) $(LP_PATCH) $(SPARE_ECO1_PATCH) $(D2_PATCH) $(D2_ECO1_PATCH) $(ECO_BASE))

$(D2_ECO1_EVENT_SRC)/design.json: $(D2_ECO1_EVENT_DIR)/src.stamp
	rm -rf $(D2_ECO1_EVENT_SRC)
	mkdir -p $(D2_ECO1_EVENT_SRC)
	cp -r rtl tb model tests design.json $(D2_ECO1_EVENT_SRC)/
	patch -p1 -s -d $(D2_ECO1_EVENT_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	patch -p1 -s -d $(D2_ECO1_EVENT_SRC) --no-backup-if-mismatch < $(LP_PATCH)
	patch -p1 -s -d $(D2_ECO1_EVENT_SRC) --no-backup-if-mismatch < $(SPARE_ECO1_PATCH)
	patch -p1 -s -d $(D2_ECO1_EVENT_SRC) --no-backup-if-mismatch < $(D2_PATCH)
	patch -p1 -s -d $(D2_ECO1_EVENT_SRC) --no-backup-if-mismatch < $(D2_ECO1_PATCH)

$(D2_ECO1_EVENT_DIR)/final.stamp: $(D2_DIR)/final.odb $(D2_METAL_INPUTS) $(D2_ECO1_CHANGE) FORCE
	$(call stamp,$(D2_DIR)/final.odb $(D2_METAL_INPUTS) $(D2_ECO1_CHANGE))

$(D2_ECO1_EVENT_DIR)/final.odb: $(D2_ECO1_EVENT_DIR)/final.stamp
	$(call metal_stage_on,$(D2_ECO1_CHANGE),$(D2_ECO1_EVENT_DIR),2.0.1,$(D2_DIR),$(D2_BASE))

$(eval $(call metal_views,$(D2_ECO1_EVENT_DIR),$(D2_SETTINGS)))

$(D2_ECO1_DIR)/final.stamp: $(D2_ECO1_EVENT_DIR)/final.odb $(D2_METAL_INPUTS) $(D2_CAPTURE_CHANGE) FORCE
	$(call stamp,$(D2_ECO1_EVENT_DIR)/final.odb $(D2_METAL_INPUTS) $(D2_CAPTURE_CHANGE))

$(D2_ECO1_DIR)/final.odb: $(D2_ECO1_DIR)/final.stamp
	$(call metal_stage_on,$(D2_CAPTURE_CHANGE),$(D2_ECO1_DIR),2.0.1,$(D2_ECO1_EVENT_DIR),$(D2_BASE))

$(eval $(call metal_views,$(D2_ECO1_DIR),$(D2_SETTINGS)))

# both changes as one file, for the spare inventory against 2.0
D2_ECO1_CHANGES := $(D2_ECO1_DIR)/changes.txt

$(D2_ECO1_CHANGES): $(D2_ECO1_CHANGE) $(D2_CAPTURE_CHANGE)
	@mkdir -p $(D2_ECO1_DIR)
	cat $^ > $@

# CAPTURE's status at an arm while armed and at the start of a capture,
# on the RTL and routed netlist of 2.0.1 before and after the capture
# change, and on 1.4.1's RTL at DEPTH 3. Each must fail before it and pass
# after it
CAPTURE_STATUS_TB := tb/nlc_capture_status_tb.sv
CAPTURE_STATUS_LOGS := $(D2_ECO1_DIR)/capture_status
ARM_WHILE_ARMED_MISS := after an arm while armed: CAPTURE reads 00000001
PROFILE_AT_START_MISS := CAPTURE reads 0000260a
PROFILE_AT_START_MISS_3 := CAPTURE reads 0000060a

define capture_status_pass
$(call run_gate_sim,nlc_capture_status_tb,$(CELL_MODELS) $(SRAM_MODELS) $(2) $(CAPTURE_STATUS_TB),+test=$(1) $(3),BENCH,$(CAPTURE_STATUS_LOGS)/$(4)_$(1).log)
endef

define capture_status_fail
$(call run_gate_sim_failing,nlc_capture_status_tb,$(CELL_MODELS) $(SRAM_MODELS) $(2) $(CAPTURE_STATUS_TB),+test=$(1) $(3),BENCH,$(CAPTURE_STATUS_LOGS)/$(4)_$(1).log,$(5))
endef

# the capture change with one load of the open net left in place must stop
# the metal-only stage before any metal is drawn
D2_OPEN_PROBE_DIR := $(D2_ECO1_DIR)/open_probe

d2_eco1_open_probe: $(D2_ECO1_EVENT_DIR)/final.odb $(D2_CAPTURE_CHANGE) $(METAL_SCRIPTS)
	@mkdir -p $(D2_OPEN_PROBE_DIR)/reports
	sed 's|^move_pins _05164_ capture_start _27804_/B |move_pins _05164_ capture_start |' $(D2_CAPTURE_CHANGE) > $(D2_OPEN_PROBE_DIR)/bad.change
	@! cmp -s $(D2_CAPTURE_CHANGE) $(D2_OPEN_PROBE_DIR)/bad.change
	@BUILD_DIR=$(D2_OPEN_PROBE_DIR) METAL_START=$(D2_ECO1_EVENT_DIR)/final.odb METAL_CHANGE=$(D2_OPEN_PROBE_DIR)/bad.change \
	  METAL_OUT=$(D2_OPEN_PROBE_DIR) METAL_BASE=$(D2_BASE) $(PNR) -threads $(THREADS) -no_splash -exit flow/metal_eco.tcl \
	  > $(D2_OPEN_PROBE_DIR)/metal_eco.log 2>&1; status=$$?; grep -E '^Error' $(D2_OPEN_PROBE_DIR)/metal_eco.log; \
	  [ $$status -ne 0 ] && grep -q 'metal_eco: _05164_ is to be left open and ends with 1 drivers and 1 loads' $(D2_OPEN_PROBE_DIR)/metal_eco.log && \
	  [ ! -e $(D2_OPEN_PROBE_DIR)/edits.odb ]

d2_eco1_capture_status: d2_eco1_capture_status_rtl $(D2_ECO1_DIR)/final.v $(D2_ECO1_EVENT_DIR)/final.v
	$(call capture_status_pass,arm_while_armed,$(D2_ECO1_DIR)/final.v,+depth=2,routed_2.0.1)
	$(call capture_status_pass,profile_at_start,$(D2_ECO1_DIR)/final.v,+depth=2,routed_2.0.1)
	$(call capture_status_fail,arm_while_armed,$(D2_ECO1_EVENT_DIR)/final.v,+depth=2,routed_event,$(ARM_WHILE_ARMED_MISS))
	$(call capture_status_fail,profile_at_start,$(D2_ECO1_EVENT_DIR)/final.v,+depth=2,routed_event,$(PROFILE_AT_START_MISS))

# the patched RTL with the top's DEPTH at 3
CAPTURE_STATUS_TOP_3 := $(CAPTURE_STATUS_LOGS)/depth_3/nlc.v

$(CAPTURE_STATUS_TOP_3): $(D2_ECO1_SRC)/design.json
	@mkdir -p $(dir $@)
	sed 's/^  parameter DEPTH = 2$$/  parameter DEPTH = 3/' $(D2_ECO1_SRC)/rtl/nlc.v > $@
	@grep -q '^  parameter DEPTH = 3$$' $@

d2_eco1_capture_status_rtl: $(D2_ECO1_SRC)/design.json $(D2_ECO1_EVENT_SRC)/design.json $(SPARE_ECO1_SRC)/design.json \
  $(CAPTURE_STATUS_TOP_3) $(CAPTURE_STATUS_TB) $(CELL_MODELS)
	$(call capture_status_pass,arm_while_armed,$(D2_ECO1_RTL),+depth=2,rtl_2.0.1)
	$(call capture_status_pass,profile_at_start,$(D2_ECO1_RTL),+depth=2,rtl_2.0.1)
	$(call capture_status_pass,arm_while_armed,$(filter-out %/nlc.v,$(D2_ECO1_RTL)) $(CAPTURE_STATUS_TOP_3),+depth=3,rtl_2.0.1_depth_3)
	$(call capture_status_pass,profile_at_start,$(filter-out %/nlc.v,$(D2_ECO1_RTL)) $(CAPTURE_STATUS_TOP_3),+depth=3,rtl_2.0.1_depth_3)
	$(call capture_status_fail,arm_while_armed,$(D2_ECO1_EVENT_RTL),+depth=2,rtl_event,$(ARM_WHILE_ARMED_MISS))
	$(call capture_status_fail,profile_at_start,$(D2_ECO1_EVENT_RTL),+depth=2,rtl_event,$(PROFILE_AT_START_MISS))
	$(call capture_status_fail,arm_while_armed,$(SPARE_ECO1_RTL),+depth=3,rtl_1.4.1,$(ARM_WHILE_ARMED_MISS))
	$(call capture_status_fail,profile_at_start,$(SPARE_ECO1_RTL),+depth=3,rtl_1.4.1,$(PROFILE_AT_START_MISS_3))

# own measurements of 2.0.1 on its routed database, with 2.0's rules, chain
# table and die bound
D2_ECO1_CHECKS := $(addprefix d2_eco1_,$(CHECKS))
.PHONY: $(D2_ECO1_CHECKS)

d2_eco1_checks: $(D2_ECO1_CHECKS)

$(D2_ECO1_CHECKS): d2_eco1_%: $(D2_ECO1_DIR)/final.odb
	@$(D2_ECO1_CHECK_ENV) $(call run_check,scripts/$*.tcl,$(D2_ECO1_DIR)/logs/$*.log)

d2_eco1_clock_skew: $(D2_ECO1_DIR)/final.odb
	@$(D2_ECO1_CHECK_ENV) $(call run_check,scripts/clock_skew.tcl,$(D2_ECO1_DIR)/logs/clock_skew.log)

d2_eco1_gated_hold: $(D2_ECO1_DIR)/final.odb
	@$(D2_ECO1_CHECK_ENV) $(call run_check,scripts/gated_hold.tcl,$(D2_ECO1_DIR)/logs/gated_hold.log)

d2_eco1_reach: $(D2_ECO1_DIR)/final.odb
	@$(D2_ECO1_CHECK_ENV) $(call run_check,scripts/spare_reach.tcl,$(D2_ECO1_DIR)/logs/spare_reach.log)

# spare inventory of 2.0.1 against 2.0's rebuilt DEF once it matches the
# digest, and its fault probes
D2_METAL_INVENTORY_ENV = BUILD_DIR=$(D2_DIR) RELEASE_SETTINGS=$(D2_SETTINGS) CHECK_BASE=$(D2_BASE) CHECK_BASE_DEF=$(D2_DIR)/final.def

d2_eco1_inventory: $(D2_ECO1_DIR)/final.odb $(D2_ECO1_CHANGES)
	$(call metal_inventory,$(D2_ECO1_DIR)/final.odb,$(D2_ECO1_CHANGES),2.0.1,$(D2_ECO1_DIR)/logs/spare_inventory.log)

d2_eco1_fault_probes: $(D2_ECO1_DIR)/final.odb $(D2_ECO1_CHANGES)
	$(call metal_probe,unnamed_used,$(D2_ECO1_DIR)/final.odb,$(D2_ECO1_CHANGES),2.0.1,$(D2_ECO1_DIR)/faults,is not named in)
	$(call metal_probe,retied,$(D2_ECO1_DIR)/final.odb,$(D2_ECO1_CHANGES),2.0.1,$(D2_ECO1_DIR)/faults,moved from [^ ]+_high to [^ ]+_low)

d2_eco1_inventory d2_eco1_fault_probes: METAL_INVENTORY_ENV = $(D2_METAL_INVENTORY_ENV)

# scan and reset testbenches of 2.0.1's copy on its routed netlist, with
# 2.0's chains, and the four-state reset run with register reads
D2_ECO1_SIM_DIR := $(D2_ECO1_DIR)/sim

$(D2_ECO1_SIM_DIR)/scan_chains.svh: $(D2_DIR)/7_stitch.chains
	$(call scan_chain_header,$<)

d2_eco1_scan_flush: $(D2_ECO1_DIR)/final.v $(D2_ECO1_SRC)/design.json $(CELL_MODELS) $(D2_ECO1_SIM_DIR)/scan_chains.svh
	$(call run_gate_sim,nlc_scan_tb,$(CELL_MODELS) $(SRAM_MODELS) $(D2_ECO1_DIR)/final.v $(D2_ECO1_SRC)/tb/nlc_scan_tb.sv,+incdir+$(D2_ECO1_SIM_DIR) $(SIM_PLUSARGS),flush,$(D2_ECO1_DIR)/logs/scan_flush.log)

d2_eco1_reset_xprop: $(D2_ECO1_DIR)/final.v $(D2_ECO1_SRC)/design.json $(CELL_MODELS)
	$(call run_gate_sim,nlc_reset_tb,$(CELL_MODELS) $(SRAM_MODELS) $(D2_ECO1_DIR)/final.v $(D2_ECO1_SRC)/tb/nlc_reset_tb.sv,$(SIM_PLUSARGS),xprop,$(D2_ECO1_DIR)/logs/reset_xprop.log)

d2_eco1_reset_events: $(RESET_EVENTS_TB) $(CELL_MODELS)
	$(call reset_events,$(D2_ECO1_DIR)/final.v,$(D2_ECO1_DIR),+depth=2)

# the spare flop that holds EVENTS bit 9 with its D input cut must fail the
# reset run and name the bit
d2_eco1_reset_events_probe: $(RESET_EVENTS_TB) $(CELL_MODELS)
	$(call reset_events_probe,shift_zero_skip,$(D2_ECO1_DIR)/final.v,$(D2_ECO1_FLAG),EVENTS bit 9 (shift_zero_skip) reads x)

d2_eco1_reset_events_probe: RESET_EVENTS_PROBE_DIR = $(D2_ECO1_DIR)/reset_events_probe
d2_eco1_reset_events_probe: SIM_PLUSARGS += +depth=2

# proofs of the patched RTL's synthesized netlist and of the metal-only
# netlist against the patched RTL, each in a make of its own like 1.4.1's
.PHONY: d2_eco1_proof

d2_eco1_equiv_synth: $(D2_ECO1_DIR)/1_synth.v $(D2_ECO1_SRC)/design.json
	@mkdir -p $(D2_ECO1_DIR)/synth_proof
	$(MAKE) d2_eco1_proof PROOF_NETLIST=$(D2_ECO1_DIR)/1_synth.v PROOF_DIR=$(D2_ECO1_DIR)/synth_proof EQUIV_NETLIST_OPTIONS=--before-scan

d2_eco1_equiv_final: $(D2_ECO1_DIR)/final.v $(D2_ECO1_SRC)/design.json
	@mkdir -p $(D2_ECO1_DIR)/final_proof
	$(MAKE) d2_eco1_proof PROOF_NETLIST=$(D2_ECO1_DIR)/final.v PROOF_DIR=$(D2_ECO1_DIR)/final_proof

d2_eco1_proof: RTL_FILES = $(D2_ECO1_RTL)

d2_eco1_proof:
	$(call run_equiv,$(PROOF_NETLIST),$(PROOF_DIR),$(PROOF_DIR)/equiv.log)

# own power breakdown and static drop at FF of 2.0.1, on its sign-off's
# activity
D2_ECO1_ACTIVITY ?= $(SIGNOFF_OUT)/d2_eco1_full/activity/activity.tcl

d2_eco1_power:
	@mkdir -p $(D2_ECO1_DIR)/logs
	@$(D2_ECO1_CHECK_ENV) POWER_CONFIG=$(D2_ECO1_CONFIG) POWER_ACTIVITY=$(D2_ECO1_ACTIVITY) $(call run_check,scripts/power.tcl,$(D2_ECO1_DIR)/logs/power.log)

d2_eco1_ir_ff:
	@mkdir -p $(D2_ECO1_DIR)/logs
	@$(D2_ECO1_CHECK_ENV) IR_CONFIG=$(D2_ECO1_CONFIG) IR_ACTIVITY=$(D2_ECO1_ACTIVITY) $(call run_check,scripts/ir_ff.tcl,$(D2_ECO1_DIR)/logs/ir_ff.log)

# own DRC of every window that holds a changed shape, the drawn ones too
d2_eco1_drc_windows: scripts/drc_windows.py
	@mkdir -p $(DRC_WINDOWS_OUT)
	@$(DRC_WINDOWS) --all-windows $(D2_DIR)/final.gds $(D2_ECO1_DIR)/final.gds $(SIGNOFF_OUT)/d2_eco1_full/drc nlc \
	  $(D2_ECO1_DIR)/drc_windows > $(DRC_WINDOWS_OUT)/d2_eco1.log 2>&1; status=$$?; \
	  cat $(DRC_WINDOWS_OUT)/d2_eco1.log; exit $$status

# picture of 2.0.1's routed design with the spares that it uses marked
doc/images/nlc_d2_eco1_routed.png: $(D2_ECO1_DIR)/final.odb scripts/image_eco.tcl
	@{ echo 'instance'; grep -hoE '^(connect|net) spare_c[0-9]+_[a-z0-9]+_[0-9]+' $(D2_ECO1_CHANGE) $(D2_CAPTURE_CHANGE) | awk '{ print $$2 }' | sort -u; } > $(D2_ECO1_DIR)/used_spares.txt
	IMAGE_DEF=$(D2_ECO1_DIR)/final.def IMAGE_CELLS=$(D2_ECO1_DIR)/used_spares.txt IMAGE_LABEL="spare cells wired in by release 2.0.1" \
	  IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/image_eco.tcl > $(D2_ECO1_DIR)/logs/image_eco.log 2>&1 || { tail -20 $(D2_ECO1_DIR)/logs/image_eco.log; exit 1; }

# the 2.0.1 part of make signoff: the stage on the rebuilt 2.0 after its
# digest matched, the proof, the own measurements and simulations, and the
# sign-off, whose activity the drop at FF and the power breakdown then take
D2_ECO1_SIGNOFF_ARGS ?=

# the proof of the metal-only netlist was undecided on some earlier runs, so
# its verdict is kept and given with the others at the end
signoff_2.0.1: d2_gds d2_netlist d2_eco1_src
	$(MAKE) d2_base_check
	$(MAKE) d2_eco1_gds $(D2_ECO1_DIR)/final.v d2_eco1_synth doc/images/nlc_d2_eco1_routed.png
	$(MAKE) d2_eco1_equiv_synth
	$(MAKE) d2_eco1_equiv_final; echo $$? > $(D2_ECO1_DIR)/logs/equiv_final.status
	$(MAKE) views RELEASE=2.0.1
	$(MAKE) d2_eco1_checks d2_eco1_inventory d2_eco1_reach d2_eco1_fault_probes
	$(MAKE) d2_eco1_clock_skew d2_eco1_gated_hold d2_eco1_scan_flush d2_eco1_reset_xprop d2_eco1_reset_events d2_eco1_reset_events_probe
	$(MAKE) d2_eco1_bench_on_2.0 d2_eco1_capture_status d2_eco1_open_probe
	signoff run $(D2_ECO1_CONFIG) $(D2_ECO1_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/d2_eco1_full; \
	status=$$?; $(MAKE) d2_eco1_drc_windows d2_eco1_ir_ff d2_eco1_power && \
	  $(MAKE) views_check port_timing RELEASE=2.0.1 || exit 1; \
	proof=$$(cat $(D2_ECO1_DIR)/logs/equiv_final.status); echo "signoff_2.0.1: proof of the metal-only netlist exit $$proof"; \
	[ "$$proof" = 0 ] && exit $$status; exit 1

endif

# drop of 1.3, 1.4.1 and 2.0 at every phase of the chip's strap grid
include strap_phase.mk

# wait states of bus transfers against the clock periods
include wait_states.mk
