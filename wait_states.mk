# wait states of AHB-Lite transfers against the periods of clk and hclk:
# tb/nlc_wait_states_tb.sv on the RTL of 1.0, 1.3, 1.4.1 and 2.0.1 (at DEPTH 2
# and 3), each point a run of its own, then one table of all of them.
# A measurement for the interface description, not part of CI or make signoff.
# The 2.0.1 names are known only at DEPTH 2, so the targets run there
WAIT_DIR := build/wait_states
WAIT_TB := tb/nlc_wait_states_tb.sv
WAIT_MODES := iso b2b pipe

# hclk periods in ps on each side of the turns at 3, 4, 5 and 6 clk periods,
# from the rated 2,500 down to 40,000
WAIT_HCLK_1000 := 2500 2505 2510 2517 2524 2600 2750 2900 2990 3010 3300 3500 3990 4010 \
  4500 4990 5010 5500 5990 6010 8000 10000 20000 40000
WAIT_HCLK_909 := 2500 2505 2510 2517 2524 2600 2715 2740 3000 3300 3625 3650 4000 \
  4535 4560 5000 5445 5470 8000 10000 20000 40000
# first rising edge of hclk, swept over one period at the rated 2,500 ps
WAIT_OFFSETS := 1 250 500 750 1000 1250 1500 1750 2000 2250 2499

# release and its clk period in ps
WAIT_RELEASES := 1.0 1.3 1.4.1 2.0.1 2.0.1d3
WAIT_CLK_1.0 := 1000
WAIT_CLK_1.3 := 909
WAIT_CLK_1.4.1 := 1000
WAIT_CLK_2.0.1 := 1000
WAIT_CLK_2.0.1d3 := 1000

WAIT_SRC_1.0 = $(RTL_FILES)
WAIT_SRC_1.3 = $(FAST_RTL)
WAIT_SRC_1.4.1 = $(SPARE_ECO1_RTL)
WAIT_SRC_2.0.1 = $(D2_ECO1_RTL)
WAIT_SRC_2.0.1d3 = $(filter-out %/nlc.v,$(D2_ECO1_RTL)) $(CAPTURE_STATUS_TOP_3)

# point names: release-clk-hclk-offset-mode
wait_points = $(foreach h,$(WAIT_HCLK_$(WAIT_CLK_$(1))),$(foreach m,$(WAIT_MODES),$(1)-$(WAIT_CLK_$(1))-$(h)-125-$(m))) \
  $(foreach o,$(filter-out 125,$(WAIT_OFFSETS)),$(1)-$(WAIT_CLK_$(1))-2500-$(o)-iso)
WAIT_LOGS := $(foreach r,$(WAIT_RELEASES),$(addprefix $(WAIT_DIR)/,$(addsuffix .log,$(call wait_points,$(r)))))

wait_word = $(word $(1),$(subst -, ,$(2)))

.PHONY: wait_states wait_states_probe

ifneq ($(DEPTH),2)

wait_states wait_states_probe:
	$(MAKE) DEPTH=2 $@

else

wait_states: $(WAIT_LOGS) scripts/wait_states_table.py
	@python3 scripts/wait_states_table.py $(WAIT_DIR) > $(WAIT_DIR)/table.txt; status=$$?; cat $(WAIT_DIR)/table.txt; exit $$status

$(WAIT_LOGS): $(WAIT_TB) $(RTL_FILES) $(FAST_SRC)/design.json $(SPARE_ECO1_SRC)/design.json \
  $(D2_ECO1_SRC)/design.json $(CAPTURE_STATUS_TOP_3) $(CELL_MODELS)
wait_sources = $(SRAM_MODELS) $(CELL_MODELS) $(WAIT_SRC_$(call wait_word,1,$*)) $(WAIT_TB)
wait_args = +cperiod=$(call wait_word,2,$*) +hperiod=$(call wait_word,3,$*) +hoffset=$(call wait_word,4,$*) +mode=$(call wait_word,5,$*)

$(WAIT_DIR)/%.log:
	$(call run_gate_sim,nlc_wait_states_tb,$(wait_sources),$(wait_args),SWEEP,$@.run)
	@mv $@.run $@

# the sweep must fail where a bank read returns the other word
WAIT_PROBE_DIR := $(WAIT_DIR)/probe
WAIT_PROBE_SOURCES = $(SRAM_MODELS) $(CELL_MODELS) $(filter-out %/nlc_regs.v,$(D2_ECO1_RTL)) $(WAIT_PROBE_DIR)/nlc_regs.v $(WAIT_TB)

wait_states_probe: $(WAIT_TB) $(D2_ECO1_SRC)/design.json $(CELL_MODELS)
	@mkdir -p $(WAIT_PROBE_DIR)
	sed 's/bank_target ? (high_word ? bus_bank_read_data\[63:32\] : bus_bank_read_data\[31:0\])/bank_target ? (high_word ? bus_bank_read_data[31:0] : bus_bank_read_data[63:32])/' \
	  $(D2_ECO1_SRC)/rtl/nlc_regs.v > $(WAIT_PROBE_DIR)/nlc_regs.v
	@! cmp -s $(D2_ECO1_SRC)/rtl/nlc_regs.v $(WAIT_PROBE_DIR)/nlc_regs.v
	$(call run_gate_sim_failing,nlc_wait_states_tb,$(WAIT_PROBE_SOURCES),+count=60,SWEEP,$(WAIT_PROBE_DIR)/swapped_words.log,reads wrong)

endif
