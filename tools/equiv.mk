# equivalence of the placed netlist with the RTL

# the budget steers eqcheck's search: at 600 s the placed netlist ended with
# no answer, at 800 s and over it was proved in under half a minute
EQUIV_BUDGET ?= 900
EQUIV_REMOVED_PORTS := scan_out
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
EQUIV_LIBS += $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# job files, joined in order
EQUIV_JOB ?= tools/equiv.yaml

comma := ,
empty :=
space := $(empty) $(empty)

# eqcheck refuses a path through a link, such as build, so it runs in the
# resolved folder with its inputs one folder below
equiv_dir = $(if $(realpath $(1)),$(realpath $(1))/equiv,$(error equiv: no folder $(1)))

# reference, netlist copy, job and proof: $(1) netlist, $(2) build folder, $(3) log
define run_equiv
@mkdir -p $(call equiv_dir,$(2))/in $(dir $(3))
$(SYNTH) ref --top $(DESIGN) -G DEPTH=$(DEPTH) --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
  $(addprefix --blackbox ,$(MACROS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
  --findings $(call equiv_dir,$(2))/in/ref.findings -o $(call equiv_dir,$(2))/in/ref.v $(RTL_FILES) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
python3 tools/equiv_netlist.py $(1) $(call equiv_dir,$(2))/in/net.v $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(EQUIV_NETLIST_OPTIONS) >> $(3) 2>&1 \
  || { tail -5 $(3); exit 1; }
@sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQUIV_LIBS)))|" \
  -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' $(EQUIV_JOB) > $(call equiv_dir,$(2))/job.yaml
start=$$(date +%s); cd $(call equiv_dir,$(2)) && rm -f report.json eqcheck.log && $(EQUIV) --config job.yaml >> $(abspath $(3)) 2>&1; \
  status=$$?; grep -h 'Verdict:' $(abspath $(3)) || tail -5 $(abspath $(3)); echo "equiv: exit $$status after $$(($$(date +%s) - start)) s"; \
  [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(abspath $(3))
endef
