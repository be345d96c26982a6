# Nukualofa-DPE: synthesis, layout and checks

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tools/checks.mk

.DEFAULT_GOAL := synth
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth equiv early bench bench-source model lock signoff signoff-base signoff-eco ci-setup ci-function ci-function-1100 ci-equiv ci-early FORCE

# design.json
design = $(shell python3 -c 'import json; value = json.load(open("design.json"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
RTL_FILES := $(call design,["files"])
BENCH_TOP := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
BENCH_INC := $(call design,["inc"]) $(call design,["bench"]["inc"])
CLOCK_PERIOD_NS := $(call design,["clocks"][0]["period_ns"])

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# Content stamps. A stamp is rewritten only when the hash of its prerequisites and settings
# changes, so a stage reruns on new content, never on a newer date alone. Each stage writes its
# own marker (NAME.done) once it has passed.
STAMP_DIR := build/dpe/stamps
$(shell mkdir -p $(STAMP_DIR))

define content_stamp
$(file >$@.settings,$(1))
@sha256sum $(filter-out FORCE,$^) $@.settings | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

# synthesis
# The run goes to a folder of its own and only changed files are copied over, so a netlist
# that comes out the same keeps its date for the layout's rules.
SYNTH_DIR := build/dpe/synth
SYNTH_SDC := constraints/func.sdc

synth: $(STAMP_DIR)/synth.done

$(SYNTH_DIR)/dpe.v: $(STAMP_DIR)/synth.done

$(STAMP_DIR)/synth: $(RTL_FILES) $(call sdc_files,$(SYNTH_SDC)) tools/synth.tcl tools/tools.mk FORCE
	$(call content_stamp,$(SYNTH_RUN) $(SYNTH_VERSION))

# One synthesis: $(1) folder, $(2) RTL files, $(3) constraints (default SYNTH_SDC)
define synth_run
	rm -rf $(1).run
	mkdir -p $(1).run
	@echo "synth: running, log in $(1)/synth.log"
	@$(SYNTH_RUN) $(1).run $(if $(3),$(3),$(SYNTH_SDC)) $(2) > $(1).run/synth.log 2>&1 \
	  || { tail -n 30 $(1).run/synth.log; exit 1; }
	@grep -h -E '^(Note|Warning): \[FLOW-04' $(1).run/synth.log || true
	@cat $(1).run/thresholds.txt
	mkdir -p $(1)
	rsync -rc --delete $(1).run/ $(1)/
	rm -rf $(1).run
endef

$(STAMP_DIR)/synth.done: $(STAMP_DIR)/synth
	$(call synth_run,$(SYNTH_DIR),$(RTL_FILES))
	touch $@

# equivalence of the placed netlist, with scan held off, against the RTL
# The checker wants a real folder, with its inputs one folder below.
PLACED_DEF ?= build/dpe/place/dpe.def
EQUIV_DIR := build/dpe/equiv

equiv: $(STAMP_DIR)/equiv.done

$(STAMP_DIR)/equiv: $(PLACED_DEF) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_JOB) \
  tools/def_netlist.tcl tools/drop_ports.tcl tools/tools.mk FORCE
	$(call content_stamp,$(REFERENCE_RUN) $(EQUIV_RUN) $(EQUIV_LIBS) $(TOOL_VERSIONS))

$(STAMP_DIR)/equiv.done: $(STAMP_DIR)/equiv
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: netlist of $(PLACED_DEF), reference and proof in $(EQUIV_DIR)"
	@env DEF_FILE=$(PLACED_DEF) NETLIST_FILE=$(EQUIV_DIR)/placed.v $(EQUIV_NETLIST_RUN) \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/netlist.log; exit 1; }
	$(DROP_SCAN_OUTPUTS) $(EQUIV_DIR)/placed.v $(EQUIV_DIR)/in/dpe.v dpe scan_out
	@$(REFERENCE_RUN) -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/reference.findings \
	  $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@{ cat $(EQUIV_JOB); \
	  echo "liberty_files: $(call yaml_list,$(EQUIV_LIBS))"; \
	  echo "threads: $(THREADS)"; } > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 \
	  || { grep -E 'Verdict|difference|diagnosis' $(EQUIV_DIR)/run.log | tail -n 20; exit 1; }
	@grep -E 'Verdict' $(EQUIV_DIR)/run.log
	touch $@

# early sign-off of the constraints on the placed DEF, or on the netlist before placement
EARLY_INPUT ?= $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_NETLIST))
EARLY_DIR := build/signoff_early

early: $(STAMP_DIR)/early.done

$(STAMP_DIR)/early: $(EARLY_INPUT) signoff/dpe.toml signoff/dpe.limits.toml design.json \
  $(call sdc_files,constraints/func.sdc constraints/shift.sdc) FORCE
	$(call content_stamp,$(EARLY_INPUT))

$(STAMP_DIR)/early.done: $(STAMP_DIR)/early
	signoff run signoff/dpe.toml --early $(EARLY_INPUT) --out $(EARLY_DIR) -j $(THREADS) \
	  > $(STAMP_DIR)/early.log 2>&1 || { tail -n 40 $(STAMP_DIR)/early.log; exit 1; }
	tail -n 1 $(STAMP_DIR)/early.log
	touch $@

# The bench is the locked testbench with the bench patches of eco/ applied, in order, to a copy
# under build/. The design descriptions name the copy's files.
BENCH_SOURCE = build/bench/src
BENCH_PATCHES = eco/fix_bench.patch eco/fill_guard_bench.patch eco/mends_bench.patch eco/turns_bench.patch \
  eco/walk_bench.patch
BENCH_STAMPS = build/bench/stamps
$(shell mkdir -p $(BENCH_STAMPS))

bench-source: $(BENCH_STAMPS)/source.done

$(filter $(BENCH_SOURCE)/%,$(BENCH_FILES)): $(BENCH_STAMPS)/source.done

$(BENCH_STAMPS)/source: $(sort $(wildcard tb/*)) $(BENCH_PATCHES) FORCE
	$(call content_stamp,$(BENCH_PATCHES))

$(BENCH_STAMPS)/source.done: $(BENCH_STAMPS)/source
	rm -rf $(BENCH_SOURCE).new
	mkdir -p $(BENCH_SOURCE).new
	cp -r tb $(BENCH_SOURCE).new/
	@for patch in $(BENCH_PATCHES); do \
	  echo "bench-source: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(BENCH_SOURCE).new < $$patch || exit 1; \
	done
	mkdir -p $(BENCH_SOURCE)
	rsync -rc --delete $(BENCH_SOURCE).new/ $(BENCH_SOURCE)/
	rm -rf $(BENCH_SOURCE).new
	touch $@

# testbench runs in the simulator, one for each entry of the bench's plusargs
BENCH_DIR := build/dpe/bench

bench: $(STAMP_DIR)/bench.done

$(STAMP_DIR)/bench: $(RTL_FILES) $(BENCH_FILES) design.json FORCE
	$(call content_stamp,$(SIM_BENCH) $(SIM_VERSION))

$(STAMP_DIR)/bench.done: $(STAMP_DIR)/bench
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while IFS= read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  if $(SIM_BENCH) $(RTL_FILES) $(BENCH_FILES) $$arguments +period_ns=$(CLOCK_PERIOD_NS) \
	       > $(BENCH_DIR)/$$name.log 2>&1 && [ "$$($(call SIM_BENCH_LAST,$(BENCH_DIR)/$$name.log))" = "BENCH PASS" ]; then \
	    echo "$$name: pass"; \
	  else \
	    echo "$$name: FAIL ($(BENCH_DIR)/$$name.log)"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	[ $$failed -eq 0 ]
	touch $@

# protocol models, outside CI
model:
	bash model/run.sh

# Sign-off of every revision. The four layouts and the bench copy are built first, in one make. The
# sign-off runs then go two at a time, at SIGNOFF_PARALLEL_THREADS each, with nothing beside them:
# most of a run is its single-threaded timing audit, and one run at -j 7 peaked at 25.7 GB of the
# machine's 47 GB (run g2), so two fit only at fewer threads, and two at -j 4 reached 44.2 GB where
# their extractions overlapped (run g3). Each revision's proofs and own checks follow, one revision
# at a time, so that no two makes read the layouts' stage hashes at once. Every check runs whatever
# the verdicts, and each run's output goes to its folder's .log (SIGNOFF_ARGS=--record renews
# runs/signoff.csv).
SIGNOFF_DIR := build/signoff
ECO_SIGNOFF_DIR := build/signoff_eco
GRADE_SIGNOFF_DIR := build/signoff_1100
SPARE_SIGNOFF_DIR := build/signoff_1100_spare
SIGNOFF_ARGS ?=
SIGNOFF_PARALLEL ?= 2
SIGNOFF_PARALLEL_THREADS ?= 4
# The own checks' clock reports and simulations are independent, three at a time
OWN_CHECK_JOBS ?= 3

# revision: configuration and output folder
SIGNOFF_REVISIONS = base eco 1100 1100-spare
signoff_config_base = signoff/dpe.toml
signoff_config_eco = signoff/dpe_eco.toml
signoff_config_1100 = signoff/dpe_1100.toml
signoff_config_1100-spare = signoff/dpe_1100_spare.toml
signoff_out_base = $(SIGNOFF_DIR)
signoff_out_eco = $(ECO_SIGNOFF_DIR)
signoff_out_1100 = $(GRADE_SIGNOFF_DIR)
signoff_out_1100-spare = $(SPARE_SIGNOFF_DIR)

.PHONY: signoff-layouts signoff-inputs $(foreach revision,$(SIGNOFF_REVISIONS),signoff-run-$(revision) signoff-checks-$(revision))

signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) signoff-inputs || exit 1; \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-run-,$(SIGNOFF_REVISIONS)) \
	  SIGNOFF_THREADS=$(SIGNOFF_PARALLEL_THREADS) || status=1; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  $(MAKE) signoff-checks-$$revision || status=1; \
	done; \
	grep -h -E '^SIGNOFF' $(foreach revision,$(SIGNOFF_REVISIONS),$(signoff_out_$(revision)).log) || status=1; \
	echo "signoff: every revision in $$(( ($$(date +%s) - start) / 60 )) min, status $$status"; \
	exit $$status

signoff-layouts: final eco final-1100 final-1100-spare

# The bench copy is built here too, since the runs below have no rule behind them
signoff-inputs: signoff-layouts bench-source

# One sign-off run, with no layout rule behind it, so that runs can go side by side
SIGNOFF_THREADS ?= $(THREADS)
define signoff_run
signoff-run-$(1):
	@echo "signoff $(1): $(signoff_config_$(1)), log in $(signoff_out_$(1)).log"
	@status=0; \
	signoff run $(signoff_config_$(1)) --out $(signoff_out_$(1)) -j $$(SIGNOFF_THREADS) $$(SIGNOFF_ARGS) \
	  > $(signoff_out_$(1)).log 2>&1 || status=1; \
	echo "signoff $(1): $$$$(grep -E '^SIGNOFF' $(signoff_out_$(1)).log | tail -n 1)"; \
	exit $$$$status
endef
$(foreach revision,$(SIGNOFF_REVISIONS),$(eval $(call signoff_run,$(revision))))

# The proofs and own checks of each revision
signoff-checks-base:
	$(MAKE) -k -j $(OWN_CHECK_JOBS) own-checks BENCH_LOGS=$(SIGNOFF_DIR)/bench

signoff-checks-eco:
	$(MAKE) -k -j $(OWN_CHECK_JOBS) own-checks-eco BENCH_LOGS_ECO=$(ECO_SIGNOFF_DIR)/bench

# The grade and its spare layout, each proved against the RTL
signoff-checks-1100:
	status=0; \
	$(MAKE) equiv-1100 || status=1; \
	$(MAKE) -k -j $(OWN_CHECK_JOBS) own-checks-1100 || status=1; \
	exit $$status

signoff-checks-1100-spare:
	status=0; \
	$(MAKE) equiv-1100-spare || status=1; \
	$(MAKE) -k -j $(OWN_CHECK_JOBS) own-checks-1100-spare SPARES_BENCH_LOGS=$(SPARE_SIGNOFF_DIR)/bench || status=1; \
	exit $$status

# One revision alone: its layout, its sign-off at THREADS, its proofs and checks
signoff-base: final bench-source
	status=0; $(MAKE) signoff-run-base || status=1; $(MAKE) signoff-checks-base || status=1; exit $$status

signoff-eco: final eco bench-source
	status=0; $(MAKE) signoff-run-eco || status=1; $(MAKE) signoff-checks-eco || status=1; exit $$status

# Surviving mutants of the 1.0 sign-off, compared with the RTL at the ports of the unit around
# each (scripts/mutant_proof.sh). Mutant 17 must prove equivalent, and a mutant of the same
# line that does change the ports must fail.
.PHONY: mutant-proofs
mutant-proofs:
	bash scripts/mutant_proof.sh 17
	! bash scripts/mutant_proof.sh 17-b0

# specification lock and design description
lock:
	signoff run signoff/dpe.toml --only lock,design --out build/signoff_lock -j $(THREADS)

# landing checks
# coverage joined at RTL freeze (3685356)
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-setup:
	@echo "$(TOOL_VERSIONS)"
	@[ -n "$(SYNTH_VERSION)" ] && [ -n "$(PNR_VERSION)" ] && [ -n "$(SIM_VERSION)" ] && [ -n "$(EQUIV_VERSION)" ]

ci-function: bench-source
	signoff run signoff/dpe.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff_ci -j $(THREADS)

# the bench at the 1.1 GHz grade's period
ci-function-1100: bench-source
	signoff run signoff/dpe_1100.toml --only lock,design,bench --out build/signoff_ci_1100 -j $(THREADS)

ci-equiv: equiv

ci-early: early

# Equivalence of the final layouts of the grade with the RTL, as make equiv proves the placed base:
# $(1) name, $(2) build folder of the revision, $(3) its synthesis folder
define equiv_final
.PHONY: equiv-$(1)
equiv-$(1): $(2)/final/$(DESIGN).def
	rm -rf $(2)/equiv
	mkdir -p $(2)/equiv/in
	@echo "equiv-$(1): netlist of $(2)/final/$(DESIGN).def against the RTL, in $(2)/equiv"
	@env DEF_FILE=$(2)/final/$(DESIGN).def NETLIST_FILE=$(2)/equiv/final.v $$(EQUIV_NETLIST_RUN) \
	  > $(2)/equiv/netlist.log 2>&1 || { tail -n 20 $(2)/equiv/netlist.log; exit 1; }
	$$(DROP_SCAN_OUTPUTS) $(2)/equiv/final.v $(2)/equiv/in/dpe.v dpe scan_out
	@$$(REFERENCE_RUN) -o $(2)/equiv/in/reference.v --findings $(2)/equiv/in/reference.findings \
	  $(RTL_FILES) > $(2)/equiv/reference.log 2>&1 || { tail -n 20 $(2)/equiv/reference.log; exit 1; }
	cp -r $(3)/stages $(2)/equiv/in/stages
	@{ cat $$(EQUIV_JOB); \
	  echo "liberty_files: $$(call yaml_list,$$(EQUIV_LIBS))"; \
	  echo "threads: $$(THREADS)"; } > $(2)/equiv/job.yaml
	@cd $$$$(realpath $(2)/equiv) && $$(EQUIV_RUN) job.yaml > run.log 2>&1 \
	  || { grep -E 'Verdict|difference|diagnosis' $(2)/equiv/run.log | tail -n 20; exit 1; }
	@grep -E 'Verdict' $(2)/equiv/run.log
endef

# the 1.1 GHz speed grade
include flow/grade.mk
$(eval $(call equiv_final,1100,$(GRADE_BUILD),$(GRADE_SYNTH_DIR)))

# the grade laid out with spare cells
include flow/spare.mk
$(eval $(call equiv_final,1100-spare,build/$(DESIGN)_1100_spare,$(GRADE_SYNTH_DIR)))
