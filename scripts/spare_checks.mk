# Spare cells and the base record (Specification, section Spare cells)
#
# check-spares     the spare check on the placed database: the rules that
#                  placement already decides (CI)
# spare-faults     the spare check on four scratch edits of the placed
#                  database: a group missing a cell and an input left
#                  floating must fail, a trial fix with its used flop on a
#                  chain must pass, and the same fix off the chain must fail
# spare-check      the spare check on the final database, with the group
#                  table, the reach of every cell and its map
# base-record      the final database against the committed base record
# base-record-fault  a scratch copy with one cell moved must fail it
# base-record-write  writes the record from the final database (a release)

SPARE_USED ?=
BASE_RECORD = runs/base_record.json
SPARE_CHECK_DIR = $(CHECKS_DIR)/spares
SPARE_FAULT_DIR = $(PLACE_DIR)/spare_faults
SYNTH_NETLIST = $(SYNTH_DIR)/gps_correlator.v

# $(1): database, $(2): the table to write
define dump_layout
	DUMP_DB=$(1) DUMP_OUT=$(2) $(call run_router,flow/dump_layout.tcl,$(basename $(2)).log) || { tail -n 5 $(basename $(2)).log; exit 1; }
endef

# $(1): database, $(2): file of the chained flops, $(3): the chain report
define chain_members
	CHAIN_DB=$(1) CHAIN_COUNT=16 CHAIN_MEMBERS=$(2) \
	  $(call run_router,flow/check_chains.tcl,$(3)) || { cat $(3); exit 1; }
endef

# $(1): dump, $(2): chained flops, $(3): output folder, $(4): used spares
define spare_check
	python3 scripts/spare_cells.py check --dump $(1) --netlist $(SYNTH_NETLIST) --chains $(2) \
	  $(if $(4),--used $(4)) --report $(3)/spares.txt --groups $(3)/spare_groups.tsv --reach $(3)/reach.tsv
endef

.PHONY: check-spares spare-faults spare-check base-record base-record-fault base-record-write
check-spares: $(STAMPS)/export.$(EXPORT_HASH)
	$(call dump_layout,$(PLACE_DIR)/gps_correlator.odb,$(PLACE_DIR)/layout.tsv)
	$(call chain_members,$(PLACE_DIR)/gps_correlator.odb,$(PLACE_DIR)/chain_members.txt,$(PLACE_DIR)/chains_spares.txt)
	$(call spare_check,$(PLACE_DIR)/layout.tsv,$(PLACE_DIR)/chain_members.txt,$(PLACE_DIR))

# Each edit with the check's expected verdict and a line that it must print
SPARE_FAULTS = missing:FAIL:is_missing floating:FAIL:left_floating used:PASS:2_used_spares_listed \
  unchained:FAIL:on_no_scan_chain
spare-faults: $(STAMPS)/export.$(EXPORT_HASH)
	rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	status=0; for fault in $(SPARE_FAULTS); do \
	  kind=$${fault%%:*}; rest=$${fault#*:}; want=$${rest%%:*}; text=$$(echo $${rest#*:} | tr _ ' '); \
	  dir=$(SPARE_FAULT_DIR)/$$kind; mkdir -p $$dir; \
	  FAULT_DB=$(PLACE_DIR)/gps_correlator.odb FAULT_KIND=$$kind FAULT_OUT=$$dir/edit.odb FAULT_USED=$$dir/used.txt \
	    $(call run_router,flow/layout_faults.tcl,$$dir/edit.log) || { tail -n 5 $$dir/edit.log; exit 1; }; \
	  DUMP_DB=$$dir/edit.odb DUMP_OUT=$$dir/layout.tsv $(call run_router,flow/dump_layout.tcl,$$dir/dump.log) || exit 1; \
	  CHAIN_DB=$$dir/edit.odb CHAIN_COUNT=16 CHAIN_MEMBERS=$$dir/chain_members.txt \
	    $(call run_router,flow/check_chains.tcl,$$dir/chains.txt); \
	  test -s $$dir/chain_members.txt || { echo "$$kind: no chain members written"; exit 1; }; \
	  python3 scripts/spare_cells.py check --dump $$dir/layout.tsv --netlist $(SYNTH_NETLIST) \
	    --chains $$dir/chain_members.txt $$(test -f $$dir/used.txt && echo --used $$dir/used.txt) > $$dir/spares.txt; \
	  got=$$(tail -n 1 $$dir/spares.txt | sed -n 's/^SPARES \([A-Z]*\):.*/\1/p'); \
	  if [ "$$got" = "$$want" ] && grep -q "$$text" $$dir/spares.txt; then \
	    echo "PASS  $$kind: the spare check gives $$got and says '$$text'"; \
	  else \
	    echo "FAIL  $$kind: the spare check gives '$$got', want $$want and '$$text'"; cat $$dir/spares.txt; status=1; \
	  fi; \
	done; exit $$status

$(FINAL_DIR)/layout.tsv: $(STAMPS)/final.$(FINAL_HASH) flow/dump_layout.tcl
	$(call dump_layout,$(RESULTS)/6_final.odb,$@)

spare-check: $(FINAL_DIR)/layout.tsv
	rm -rf $(SPARE_CHECK_DIR) && mkdir -p $(SPARE_CHECK_DIR)
	$(call chain_members,$(RESULTS)/6_final.odb,$(SPARE_CHECK_DIR)/chain_members.txt,$(SPARE_CHECK_DIR)/chains.txt)
	$(call spare_check,$<,$(SPARE_CHECK_DIR)/chain_members.txt,$(SPARE_CHECK_DIR),$(SPARE_USED))
	python3 scripts/spare_cells.py map --dump $< --reach $(SPARE_CHECK_DIR)/reach.tsv \
	  --groups $(SPARE_CHECK_DIR)/spare_groups.tsv --out $(SPARE_CHECK_DIR)/reach.png

base-record: $(FINAL_DIR)/layout.tsv
	mkdir -p $(CHECKS_DIR)
	python3 scripts/base_record.py compare --dump $< --netlist $(SYNTH_NETLIST) --record $(BASE_RECORD) \
	  --threads $(THREADS) --report $(CHECKS_DIR)/base_record.txt

base-record-fault: $(FINAL_DIR)/layout.tsv
	rm -rf $(CHECKS_DIR)/base_fault && mkdir -p $(CHECKS_DIR)/base_fault
	FAULT_DB=$(RESULTS)/6_final.odb FAULT_KIND=moved FAULT_OUT=$(CHECKS_DIR)/base_fault/edit.odb \
	  FAULT_USED=$(CHECKS_DIR)/base_fault/used.txt \
	  $(call run_router,flow/layout_faults.tcl,$(CHECKS_DIR)/base_fault/edit.log) || exit 1
	$(call dump_layout,$(CHECKS_DIR)/base_fault/edit.odb,$(CHECKS_DIR)/base_fault/layout.tsv)
	python3 scripts/base_record.py compare --dump $(CHECKS_DIR)/base_fault/layout.tsv --netlist $(SYNTH_NETLIST) \
	  --record $(BASE_RECORD) --threads $(THREADS) > $(CHECKS_DIR)/base_fault/compare.txt; \
	  status=$$?; cat $(CHECKS_DIR)/base_fault/compare.txt; \
	  if [ $$status = 1 ] && grep -q '^FAIL  functional' $(CHECKS_DIR)/base_fault/compare.txt \
	     && ! grep -q '^FAIL  \(spare\|tie\|clock tree\|repair\|fill\|tap\|decap\|antenna\)' $(CHECKS_DIR)/base_fault/compare.txt; then \
	    echo "PASS  one moved cell fails the base record, in the functional class alone"; \
	  else echo "FAIL  the base record check did not fail on the functional class alone"; exit 1; fi

base-record-write: $(FINAL_DIR)/layout.tsv
	python3 scripts/base_record.py write --dump $< --netlist $(SYNTH_NETLIST) --record $(BASE_RECORD) \
	  --threads $(THREADS) --source "$(BASE_SOURCE)"

# A study for the run record: one hop of each spare gate at the full reach at
# the slow corner, on the met3 figures of the final layout's extraction
HOP_DIR = $(CHECKS_DIR)/spare_hop
HOP_INPUT_SLEW = 0.3
.PHONY: spare-hop
spare-hop: $(STAMPS)/final.$(FINAL_HASH)
	rm -rf $(HOP_DIR) && mkdir -p $(HOP_DIR)
	python3 scripts/spare_hop.py rc --def $(FINAL_DIR)/gps_correlator.def \
	  --spef $(FINAL_DIR)/gps_correlator_ss_100C_1v60.spef --out $(HOP_DIR)/met3.tsv
	python3 scripts/spare_hop.py write --rc $(HOP_DIR)/met3.tsv --verilog $(HOP_DIR)/hop.v --spef-out $(HOP_DIR)/hop.spef
	HOP_LIBS=$(SLOW_CELL_LIB) HOP_VERILOG=$(HOP_DIR)/hop.v HOP_SPEF=$(HOP_DIR)/hop.spef \
	HOP_INPUT_SLEW=$(HOP_INPUT_SLEW) HOP_REPORT=$(HOP_DIR)/hops.tsv \
	  $(call run_router,scripts/spare_hop.tcl,$(HOP_DIR)/hop.log) || { tail -n 5 $(HOP_DIR)/hop.log; exit 1; }
	python3 scripts/spare_hop.py table --hops $(HOP_DIR)/hops.tsv --lib $(SLOW_CELL_LIB) --out $(HOP_DIR)/table.txt
