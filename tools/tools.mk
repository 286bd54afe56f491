# synthesis, place and route, simulation and equivalence for the flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# placement and routing results depend on the thread count, and the ECO
# starts from 1.0's database as it was built, so the count is fixed
override THREADS := 8
SYNTH_EFFORT ?= medium

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

export PLATFORM_DIR THREADS SYNTH_EFFORT

# tool versions, part of every stage's stamp
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)

# synthesis of nlc: $(1) netlist, $(2) start of the report names, $(3) log
define run_synth
SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) $(SYNTH) tools/synth.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# a router session on one script: $(1) script, $(2) log
define run_pnr
$(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# one of the own measurement scripts, which prints its verdict: $(1) script, $(2) log
define run_check
$(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $(2) || tail -5 $(2); exit $$status
endef

# early sign-off of the constraints and taps on a placed DEF, whose best
# verdict is PARTIAL: $(1) configuration, $(2) DEF, $(3) output folder, $(4) log
define run_early
signoff run $(1) -j $(THREADS) --early $(2) --out $(3) > $(4) 2>&1; status=$$?; cat $(4); \
  [ $$status -eq 0 ] && tail -1 $(4) | grep -q '^SIGNOFF PARTIAL '
endef

include tools/equiv.mk

# simulation of the routed netlist with the kit's cell and SRAM models, delays
# off and every register unknown at the start. A pass needs exit 0 and the
# testbench's pass line as its last tagged line: $(1) top, $(2) files,
# $(3) options and plusargs, $(4) tag of the testbench's lines, $(5) log
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 300

define run_gate_sim
@mkdir -p $(dir $(5))
@start=$$(date +%s); timeout $(SIM_TIMEOUT) $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --top $(1) $(3) $(2) > $(5) 2>&1; status=$$?; grep -E '^($(4) |ERROR: )' $(5) || tail -20 $(5); \
  echo "$(1): exit $$status after $$(($$(date +%s) - start)) s"; \
  [ $$status -eq 0 ] && [ "$$(grep -E '^$(4) ' $(5) | tail -1)" = "$(4) PASS" ]
endef

# the same run where the testbench must fail: it passes only on a nonzero
# exit, a last tagged line of FAIL and the text $(6) in the log
define run_gate_sim_failing
@mkdir -p $(dir $(5))
@start=$$(date +%s); timeout $(SIM_TIMEOUT) $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --top $(1) $(3) $(2) > $(5) 2>&1; status=$$?; grep -m 3 -E '^($(4) |ERROR: )' $(5) || tail -20 $(5); \
  echo "$(1): exit $$status after $$(($$(date +%s) - start)) s, a fail expected"; \
  [ $$status -ne 0 ] && grep -E '^$(4) ' $(5) | tail -1 | grep -q '^$(4) FAIL' && grep -q -F '$(6)' $(5)
endef

# workload activity of a netlist: the testbench's workload in Verilator, in
# two states and without delays, with the switching of every pin of the design
# traced between the workload's FIGURE times. A pass needs exit 0 and BENCH
# PASS: $(1) netlist, $(2) SAIF, $(3) testbench folder, $(4) cell models,
# $(5) work folder
ACTIVITY_PLUSARGS ?= +test=workload +period_ns=1.0

define run_activity
verilator --cc --exe --build -j $(THREADS) --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style --prefix Vbench --top-module nlc_tb -Mdir $(5)/obj \
  $(4) tools/activity_srams.sv $(1) $(3)/nlc_tb_pkg.sv $(3)/nlc_tb.sv tools/activity_window.sv tools/activity.cpp \
  > $(5)/build.log 2>&1 || { grep -m 20 '%Error' $(5)/build.log; tail -5 $(5)/build.log; exit 1; }
@$(5)/obj/Vbench $(ACTIVITY_PLUSARGS) +activity=$(2) +activity_scope=TOP.nlc_tb.dut > $(5)/run.log 2>&1; status=$$?; \
  grep -E '^(FIGURE workload|checks: |BENCH |activity: )' $(5)/run.log || tail -20 $(5)/run.log; \
  [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $(5)/run.log | tail -1)" = "BENCH PASS" ]
endef

# every tool that the flow and the checks call must be installed
.PHONY: tools_present
tools_present:
	@for tool in signoff $(SYNTH) $(PNR) $(SIM) $(EQUIV) verilator openroad klayout; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done

# the top-level testbench in Verilator, in two states without delays, on the
# RTL or a netlist, with the cell models that activity_cells.py writes and the
# SRAM models of the activity run. A pass needs exit 0 and BENCH PASS as the
# last BENCH line: $(1) design files, $(2) testbench folder, $(3) plusargs,
# $(4) work folder
define run_bench
@mkdir -p $(4)
@python3 tools/activity_cells.py $(4)/cells.v $(ACTIVITY_LIBS)
verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module nlc_tb -Mdir $(4)/obj -o bench $(4)/cells.v tools/activity_srams.sv $(1) $(2)/nlc_tb_pkg.sv $(2)/nlc_tb.sv \
  > $(4)/build.log 2>&1 || { grep -m 20 '%Error' $(4)/build.log; tail -5 $(4)/build.log; exit 1; }
@$(4)/obj/bench $(3) > $(4)/run.log 2>&1; status=$$?; \
  grep -E '^(clk period|FIGURE latency_cycles|checks: |BENCH )' $(4)/run.log || tail -20 $(4)/run.log; \
  [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $(4)/run.log | tail -1)" = "BENCH PASS" ]
endef

# the same bench built once and not run, for scripts that run it several
# times: $(1) design files, $(2) testbench folder, $(3) work folder, which
# then holds obj/bench
define build_bench
@mkdir -p $(3)
@python3 tools/activity_cells.py $(3)/cells.v $(ACTIVITY_LIBS)
verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module nlc_tb -Mdir $(3)/obj -o bench $(3)/cells.v tools/activity_srams.sv $(1) $(2)/nlc_tb_pkg.sv $(2)/nlc_tb.sv \
  > $(3)/build.log 2>&1 || { grep -m 20 '%Error' $(3)/build.log; tail -5 $(3)/build.log; exit 1; }
endef

# the replay bench, built with its own top and run once: $(1) design files,
# $(2) testbench package, $(3) plusargs, $(4) work folder. A pass needs exit 0
# and REPLAY PASS as the last REPLAY line
define run_replay_bench
@mkdir -p $(4)
@python3 tools/activity_cells.py $(4)/cells.v $(ACTIVITY_LIBS)
verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module nlc_replay_tb -Mdir $(4)/obj -o replay $(4)/cells.v tools/activity_srams.sv $(1) $(2) tb/nlc_replay_tb.sv \
  > $(4)/build.log 2>&1 || { grep -m 20 '%Error' $(4)/build.log; tail -5 $(4)/build.log; exit 1; }
@$(4)/obj/replay $(3) > $(4)/run.log 2>&1; status=$$?; \
  grep -E '^(ID |profile |bus: |bank rows |FIGURE |ERROR |checks: |REPLAY )' $(4)/run.log || tail -20 $(4)/run.log; \
  [ $$status -eq 0 ] && [ "$$(grep '^REPLAY ' $(4)/run.log | tail -1)" = "REPLAY PASS" ]
endef

# hold buffers that the router's repair reports in the logs of the clock tree
# and global route stages, as "tree N route M": $(1) log folder
hold_buffers_logged = tree $$(grep -hE '^\[INFO RSZ-0032\] Inserted [0-9]+ hold buffers\.$$' $(1)/8_cts.log | awk '{ sum += $$4 } END { print sum + 0 }') \
  route $$(grep -hE '^\[INFO RSZ-0032\] Inserted [0-9]+ hold buffers\.$$' $(1)/9_grt.log | awk '{ sum += $$4 } END { print sum + 0 }')
