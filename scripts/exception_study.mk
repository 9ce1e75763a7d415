# Repeater cells on the paths of the crossing exceptions, for the final
# databases of one or more builds, side by side. EXCEPTION_LAYOUTS lists
# NAME=BUILD pairs; the default is this build.

EXCEPTION_LAYOUTS ?= this=$(BUILD)
EXCEPTION_STUDY = $(BUILD)/reports/exception_cells
EXCEPTION_STUDY_DB = flow/results/sky130hd/gps_correlator/base/6_final.odb

.PHONY: exception-cells

# The points come from the high-rate constraints read on each layout, since
# register names may differ between builds
exception-cells: $(STAMPS)/views.$(VIEWS_HASH)
	rm -rf $(EXCEPTION_STUDY) && mkdir -p $(EXCEPTION_STUDY)
	for layout in $(EXCEPTION_LAYOUTS); do \
	  name=$${layout%%=*}; build=$${layout#*=}; \
	  EXCEPTION_DB=$$build/$(EXCEPTION_STUDY_DB) EXCEPTION_SDC=constraints/high_rate.sdc EXCEPTION_TREE=1 \
	  EXCEPTION_OUT=$(EXCEPTION_STUDY)/$$name.sdc TIMING_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" \
	    $(call run_router,flow/write_exceptions.tcl,$(EXCEPTION_STUDY)/$$name.sdc.log) || exit 1; \
	  python3 scripts/exception_cells.py points --sdc $(EXCEPTION_STUDY)/$$name.sdc \
	    --out $(EXCEPTION_STUDY)/$$name.points || exit 1; \
	  STAGE_DB=$$build/$(EXCEPTION_STUDY_DB) EXCEPTION_POINTS=$(EXCEPTION_STUDY)/$$name.points \
	  EXCEPTION_CELLS=$(EXCEPTION_STUDY)/$$name.cells \
	    $(call run_router,scripts/exception_cells.tcl,$(EXCEPTION_STUDY)/$$name.cells.log) || exit 1; \
	done
	python3 scripts/exception_cells.py table \
	  $(foreach layout,$(EXCEPTION_LAYOUTS),--name $(firstword $(subst =, ,$(layout))) \
	    --cells $(EXCEPTION_STUDY)/$(firstword $(subst =, ,$(layout))).cells) \
	  --out $(EXCEPTION_STUDY)/table.txt
