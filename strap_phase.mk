# each release runs in a make of its own at its DEPTH, and the sign-off runs
# of all three share one job server, so that at most STRAP_RUNS_AT_ONCE run
# side by side
STRAP_DIR := $(SIGNOFF_OUT)/strap_phase
STRAP_RELEASES := 1.3 1.4.1 2.0
STRAP_RUNS_AT_ONCE := 4
STRAP_SIGNOFF_JOBS := 3
STRAP_ROUNDS := 3

STRAP_CONFIG_1.3 := $(FAST_CONFIG)
STRAP_CONFIG_1.4.1 := $(SPARE_ECO1_CONFIG)
STRAP_CONFIG_2.0 := $(D2_CONFIG)
STRAP_ENV_1.3 = $(FAST_CHECK_ENV) CHECK_DB=$(FAST_DIR)/final.odb
STRAP_ENV_1.4.1 = $(SPARE_ECO1_CHECK_ENV)
STRAP_ENV_2.0 = $(D2_CHECK_ENV) CHECK_DB=$(D2_DIR)/final.odb
STRAP_ACTIVITY_1.3 = $(FAST_ACTIVITY)
STRAP_ACTIVITY_1.4.1 = $(SPARE_ECO1_ACTIVITY)
STRAP_ACTIVITY_2.0 = $(D2_ACTIVITY)
STRAP_DEPTH_1.3 := 3
STRAP_DEPTH_1.4.1 := 3
STRAP_DEPTH_2.0 := 2

STRAP_EACH_RELEASE = $(foreach release,$(STRAP_RELEASES),$(MAKE) --no-print-directory DEPTH=$(STRAP_DEPTH_$(release)) $(1) STRAP_RELEASE=$(release) &&) true

.PHONY: strap_phase_points strap_phase_ir strap_phase_table strap_phase_ff strap_phase_probe \
  strap_phase_release_points strap_phase_release_ir strap_phase_release_ff \
  $(addprefix strap_phase_ir_,$(STRAP_RELEASES)) $(addprefix strap_phase_ff_,$(STRAP_RELEASES))

# points of the grid within one period, from the strap ends of each routed
# database, with the signed-off lines compared at shift 0
strap_phase_points:
	@$(call STRAP_EACH_RELEASE,strap_phase_release_points)

strap_phase_release_points:
	@mkdir -p $(STRAP_DIR)
	@($(STRAP_ENV_$(STRAP_RELEASE)) FEED_EVENTS=1 FEED_CONFIG=$(STRAP_CONFIG_$(STRAP_RELEASE)) \
	  $(call run_check,scripts/feed_points.tcl,$(STRAP_DIR)/points_$(STRAP_RELEASE).log)) && \
	  sed -n 's/^\(straps\|point\) /$(STRAP_RELEASE) &/p' $(STRAP_DIR)/points_$(STRAP_RELEASE).log

# sign-off drop at SS at shift 0 and on both sides of every point, then in
# STRAP_ROUNDS rounds at the shifts where a rail is interpolated to reach its
# limit between two judged shifts. A finished run is kept, so a second call
# runs only what is missing
strap_phase_ir: strap_phase_points
	@$(MAKE) --no-print-directory -j $(STRAP_RUNS_AT_ONCE) $(addprefix strap_phase_ir_,$(STRAP_RELEASES))
	@$(foreach round,$(shell seq $(STRAP_ROUNDS)),$(MAKE) --no-print-directory -j $(STRAP_RUNS_AT_ONCE) \
	  $(addprefix strap_phase_ir_,$(STRAP_RELEASES)) STRAP_STAGE=crossings &&) true
	@$(MAKE) --no-print-directory strap_phase_table

$(addprefix strap_phase_ir_,$(STRAP_RELEASES)): strap_phase_ir_%:
	+@$(MAKE) --no-print-directory DEPTH=$(STRAP_DEPTH_$*) strap_phase_release_ir STRAP_RELEASE=$*

strap_phase_table:
	@python3 scripts/strap_table.py --dir $(STRAP_DIR) --rounds $(STRAP_ROUNDS) $(STRAP_RELEASES) > $(STRAP_DIR)/table.txt; status=$$?; \
	  cat $(STRAP_DIR)/table.txt; exit $$status

ifneq ($(filter strap_phase_release_ir,$(MAKECMDGOALS)),)
STRAP_LIST := $(if $(filter crossings,$(STRAP_STAGE)),--rounds $(STRAP_ROUNDS) --crossings,--shifts)
STRAP_SHIFTS := $(shell python3 scripts/strap_table.py --dir $(STRAP_DIR) $(STRAP_LIST) $(STRAP_RELEASE) || echo failed)
$(if $(filter failed,$(STRAP_SHIFTS)),$(error no shifts for release $(STRAP_RELEASE): make strap_phase_points writes the points, and the crossings need every run at them))
endif

strap_phase_release_ir: $(foreach shift,$(STRAP_SHIFTS),$(STRAP_DIR)/$(STRAP_RELEASE)_$(shift)/report.json)

# one shifted copy of the configuration and its sign-off run. The run's
# verdict is left to strap_table.py, which fails a run without figures
STRAP_RUN = $(STRAP_RELEASE)_$*

$(STRAP_DIR)/$(STRAP_RELEASE)_%/report.json:
	@mkdir -p $(STRAP_DIR)/configs $(STRAP_DIR)/logs
	@($(STRAP_ENV_$(STRAP_RELEASE)) FEED_SHIFT=$* $(call run_check,scripts/feed_points.tcl,$(STRAP_DIR)/configs/$(STRAP_RUN).feed.log)) > /dev/null || \
	  { grep -E '^FAIL ' $(STRAP_DIR)/configs/$(STRAP_RUN).feed.log || tail -5 $(STRAP_DIR)/configs/$(STRAP_RUN).feed.log; exit 1; }
	@python3 scripts/strap_config.py $(STRAP_CONFIG_$(STRAP_RELEASE)) $(STRAP_DIR)/configs/$(STRAP_RUN).feed.log $(STRAP_DIR)/configs/$(STRAP_RUN).toml
	@start=$$(date +%s); signoff run $(STRAP_DIR)/configs/$(STRAP_RUN).toml -j $(STRAP_SIGNOFF_JOBS) --only ir --out $(@D) \
	  > $(STRAP_DIR)/logs/$(STRAP_RUN).log 2>&1; status=$$?; \
	  echo "$(STRAP_RUN): signoff exit $$status after $$(( $$(date +%s) - start )) s, $$(tail -1 $(STRAP_DIR)/logs/$(STRAP_RUN).log | sed "s/; not run:.*//")"

# own drop at FF at the signed-off phase and at the shift of each rail's
# worst drop at SS, with the shifted configuration and the activity of the
# release's own sign-off
strap_phase_ff:
	@$(MAKE) --no-print-directory -j $(words $(STRAP_RELEASES)) --output-sync=target $(addprefix strap_phase_ff_,$(STRAP_RELEASES))

$(addprefix strap_phase_ff_,$(STRAP_RELEASES)): strap_phase_ff_%:
	+@$(MAKE) --no-print-directory DEPTH=$(STRAP_DEPTH_$*) strap_phase_release_ff STRAP_RELEASE=$*

strap_phase_release_ff:
	@worst=$$(python3 scripts/strap_table.py --dir $(STRAP_DIR) --rounds $(STRAP_ROUNDS) --worst $(STRAP_RELEASE)) || exit 1; \
	for shift in $$(printf '%s\n' 0.000 $$worst | sort -u); do \
	  run=$(STRAP_RELEASE)_$$shift; mkdir -p $(STRAP_DIR)/ff/$$run; printf '%s: ' $$run; \
	  ($(STRAP_ENV_$(STRAP_RELEASE)) BUILD_DIR=$(STRAP_DIR)/ff/$$run IR_CONFIG=$(STRAP_DIR)/configs/$$run.toml \
	    IR_ACTIVITY=$(STRAP_ACTIVITY_$(STRAP_RELEASE)) $(call run_check,scripts/ir_ff.tcl,$(STRAP_DIR)/ff/$$run.log)) || exit 1; \
	done

# the shift stop seen to fail on a copy of 1.3's database whose VSS straps
# are cut to 10 um. Shift 0 finds no VSS row there and a shift of 3 um finds
# one. A shift that is no number, a single strap cut short and a shifted grid
# held to the signed-off lines must fail too
STRAP_PROBE_DIR := $(STRAP_DIR)/probe

# $(1) database, $(2) shift, $(3) log, $(4) exit status and start of the
# verdict line expected, $(5) more of the environment
define strap_probe_case
@$(FAST_CHECK_ENV) CHECK_DB=$(1) FEED_SHIFT='$(2)' $(5) $(PNR) -threads $(THREADS) -no_splash -exit scripts/feed_points.tcl \
  > $(STRAP_PROBE_DIR)/$(3) 2>&1; status=$$?; verdict="$$(grep -E '^(PASS|FAIL) ' $(STRAP_PROBE_DIR)/$(3) | cut -c 1-160)"; \
  echo "shift '$(2)' on $(1): exit $$status, $$verdict"; \
  case "$$status $$verdict" in "$(4)"*) ;; *) echo "strap_phase_probe: expected $(4)" >&2; exit 1;; esac
endef

# $(1) database to write, $(2) straps to cut
define strap_probe_database
@$(FAST_CHECK_ENV) CHECK_DB=$(FAST_DIR)/final.odb PROBE_DB=$(1) PROBE_SPAN="45.0 55.0" PROBE_STRAPS=$(2) \
  $(call run_pnr,scripts/strap_probe.tcl,$(1:.odb=.log))
@grep ' cut to ' $(1:.odb=.log)
endef

strap_phase_probe:
	@mkdir -p $(STRAP_PROBE_DIR)
	$(call strap_probe_database,$(STRAP_PROBE_DIR)/short_vss.odb,all)
	$(call strap_probe_case,$(STRAP_PROBE_DIR)/short_vss.odb,0,shift_0.log,1 FAIL feed_points: no VSS row crosses its M7 straps)
	$(call strap_probe_case,$(STRAP_PROBE_DIR)/short_vss.odb,3,shift_3.log,0 PASS feed_points: )
	$(call strap_probe_case,$(FAST_DIR)/final.odb,north,shift_word.log,1 FAIL feed_points: can't read FEED_SHIFT)
	$(call strap_probe_database,$(STRAP_PROBE_DIR)/one_short.odb,1)
	$(call strap_probe_case,$(STRAP_PROBE_DIR)/one_short.odb,0,one_short.log,1 FAIL feed_points: VSS point)
	$(call strap_probe_case,$(FAST_DIR)/final.odb,3,config.log,1 FAIL feed_points: sources.VDD of $(FAST_CONFIG) ,FEED_CONFIG=$(FAST_CONFIG))
	@echo "PASS strap_phase_probe: the feed points stop on a rail without a row, a shift that is no number, a strap cut short and lines that differ"
