# Equivalence of the placed netlist with the RTL (eqcheck)

EQUIVALENCE_CHECKER := eqcheck
EQUIVALENCE_DIR ?= $(BUILD)/equivalence
EQUIVALENCE_DB ?= $(PLACE_DIR)/gps_correlator.odb
EQUIVALENCE_LIBS = $(SLOW_CELL_LIB) $(SRAM_LIBS)
EQUIVALENCE_RTL ?= $(RTL_FILES)
EQUIVALENCE_NEEDS ?= place

# Liberty list of the job, as copies in its input folder
equivalence_comma := ,
EQUIVALENCE_LIBERTY = $(subst .lib ,.lib$(equivalence_comma) ,$(addprefix in/,$(notdir $(EQUIVALENCE_LIBS))))

.PHONY: equivalence
equivalence: $(EQUIVALENCE_NEEDS)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in

# Reference from the RTL, without the scan outputs that the netlist copy
# lacks, its array bits named as synthesis names them
	$(SYNTHESIS) ref --top gps_correlator $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  --remove-port scan_out --names slang --threads $(THREADS) \
	  --findings $(EQUIVALENCE_DIR)/in/reference.findings \
	  -o $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_RTL) > $(EQUIVALENCE_DIR)/reference.log 2>&1

# Placed netlist and the copy that is checked
	PLACE_DB=$(EQUIVALENCE_DB) PLACED_NETLIST=$(EQUIVALENCE_DIR)/gps_correlator.v \
	CHECK_NETLIST=$(EQUIVALENCE_DIR)/in/gps_correlator.v \
	  $(call run_router,tools/equivalence_netlist.tcl,$(EQUIVALENCE_DIR)/netlist.log)

# Job from the template
	cp $(EQUIVALENCE_LIBS) $(EQUIVALENCE_DIR)/in/
	sed -e 's|@LIBERTY@|$(EQUIVALENCE_LIBERTY)|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml

# eqcheck refuses a path through a symbolic link, and build/ is one, so it
# runs in the real folder. Only exit 0 is a proof: 2 (no answer) can hide a
# real difference. A pass must also drop no instance, since the netlist copy
# has no cell without logic left in it.
	cd "$$(realpath $(EQUIVALENCE_DIR))" && \
	  $(EQUIVALENCE_CHECKER) --config job.yaml > eqcheck.out 2>&1 || \
	  { status=$$?; tail -n 20 eqcheck.out; echo "equivalence: exit $$status"; exit 1; }
	grep 'Verdict: EQUIVALENT' $(EQUIVALENCE_DIR)/eqcheck.out
	! grep -q 'instances dropped' $(EQUIVALENCE_DIR)/eqcheck.out

# Equivalence of the RTL with the RTL of an earlier commit (RTL_BASE), for a
# change that must keep the function, such as the removal of registers that
# nothing reads. The earlier RTL is the reference, and the candidate is the
# gate netlist that synthesis makes of the RTL now.
RTL_BASE ?= HEAD
RTL_EQUIVALENCE_DIR ?= $(BUILD)/equivalence_rtl
.PHONY: equivalence-rtl
equivalence-rtl: $(STAMPS)/views.$(VIEWS_HASH)
	rm -rf $(RTL_EQUIVALENCE_DIR) && mkdir -p $(RTL_EQUIVALENCE_DIR)/in $(RTL_EQUIVALENCE_DIR)/base
	git archive $(RTL_BASE) rtl | tar -x -C $(RTL_EQUIVALENCE_DIR)/base
	git rev-parse $(RTL_BASE) > $(RTL_EQUIVALENCE_DIR)/base.commit
	$(SYNTHESIS) ref --top gps_correlator $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --names slang --threads $(THREADS) \
	  --findings $(RTL_EQUIVALENCE_DIR)/in/base.findings -o $(RTL_EQUIVALENCE_DIR)/in/base.v \
	  $(addprefix $(RTL_EQUIVALENCE_DIR)/base/,$(RTL_FILES)) > $(RTL_EQUIVALENCE_DIR)/base.log 2>&1
	mkdir -p $(RTL_EQUIVALENCE_DIR)/synth
	$(call run_synthesis,$(RTL_EQUIVALENCE_DIR)/synth,)
	cp $(RTL_EQUIVALENCE_DIR)/synth/gps_correlator.v $(RTL_EQUIVALENCE_DIR)/in/rtl.v
	cp $(EQUIVALENCE_LIBS) $(RTL_EQUIVALENCE_DIR)/in/
	sed -e 's|@LIBERTY@|$(EQUIVALENCE_LIBERTY)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|in/reference.v.boxes|in/base.v.boxes|' -e 's|in/reference.v,|in/base.v,|' \
	  -e 's|in/gps_correlator.v,|in/rtl.v,|' tools/equivalence.yaml > $(RTL_EQUIVALENCE_DIR)/job.yaml
	cd "$$(realpath $(RTL_EQUIVALENCE_DIR))" && \
	  $(EQUIVALENCE_CHECKER) --config job.yaml > eqcheck.out 2>&1 || \
	  { status=$$?; tail -n 20 eqcheck.out; echo "equivalence-rtl: exit $$status"; exit 1; }
	grep 'Verdict: EQUIVALENT' $(RTL_EQUIVALENCE_DIR)/eqcheck.out

# The same proof for the final database, the netlist that is handed off. The
# sign-off's rtl check compares the same pair, but leaves a few hundred
# compare points to random runs; this proof leaves none. An own check.
.PHONY: equivalence-final
equivalence-final: $(STAMPS)/final.$(FINAL_HASH)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NEEDS= EQUIVALENCE_DB=$(RESULTS)/6_final.odb \
	  EQUIVALENCE_DIR=$(BUILD)/equivalence_final
