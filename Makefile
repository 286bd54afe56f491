DESIGN := nlc
DEPTH ?= 3
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILE := constraints/nlc_func.sdc
SDC_ARRIVAL := /opt/signoff/sdc.tcl
MACROS := fakeram_256x64 fakeram_32x46

export DEPTH BUILD_DIR RTL_FILES SDC_FILE MACROS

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
# Each stamp holds their hashes and is rewritten only when they differ
define stamp
@mkdir -p $(@D) $(LOG_DIR) $(REPORT_DIR)
@{ printf '%s\n' $(2) "$(TOOL_VERSIONS)"; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD_DIR)/1_synth.stamp: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl FORCE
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

.PHONY: stitch cts grt route final gds clock_skew ir_ff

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

# chain lengths and clocks from the stitch order, which must list every chain
# in turn, each from position 0 without a gap
$(BUILD_DIR)/7_stitch.chains: $(BUILD_DIR)/7_stitch.odb

$(SIM_DIR)/scan_chains.svh: $(BUILD_DIR)/7_stitch.chains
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
	    printf "};\n" }' $< > $@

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

ci:
	$(MAKE) model
	$(MAKE) bench
	$(MAKE) detail
	$(MAKE) checks
	$(MAKE) equiv
	$(MAKE) early

# hand-off views of the routed block: GDS, LEF, netlist, pin order and scan
# chains, and Liberty, SPEF and the constraints of each mode at SS and FF.
# Each corner is written in a session of its own, because with both loaded the
# fast timing model takes the slow clock-to-output
views: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(BUILD_DIR)/7_stitch.chains flow/views.tcl
	rm -rf $(BUILD_DIR)/views
	@mkdir -p $(LOG_DIR)
	VIEW_CORNER=ss $(call run_pnr,flow/views.tcl,$(LOG_DIR)/views_ss.log)
	VIEW_CORNER=ff $(call run_pnr,flow/views.tcl,$(LOG_DIR)/views_ff.log)

# own read-back of the views, against the sign-off of the same layout
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/full/report.json

.PHONY: views_check
views_check:
	@mkdir -p $(LOG_DIR)
	@SIGNOFF_REPORT=$(SIGNOFF_REPORT) $(call run_check,scripts/views_check.tcl,$(LOG_DIR)/$@.log)

# port timing of the Liberty views against the port budgets
.PHONY: port_timing
port_timing:
	@for corner in ss ff; do \
	  python3 scripts/port_timing.py $(BUILD_DIR)/views/nlc_$$corner.lib $(BUILD_DIR)/views/nlc_func_$$corner.sdc || exit 1; \
	done

# the whole sign-off, outside CI: the routed design, the own measurements on
# it, and the sign-off command at the one level
# ir_ff takes the workload's activity from the sign-off's power check, and
# the views are read back against its report. SIGNOFF_ARGS=--record renews
# runs/signoff.csv
signoff: gds views doc/images/nlc_routed.png doc/images/nlc_placed_units.png
	$(MAKE) checks CHECK_DB=$(BUILD_DIR)/final.odb
	$(MAKE) clock_skew scan_flush reset_xprop
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full; \
	status=$$?; $(MAKE) ir_ff IR_ACTIVITY=$(SIGNOFF_OUT)/full/activity/activity.tcl && $(MAKE) views_check port_timing && exit $$status
