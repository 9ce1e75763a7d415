# The router on a fixed thread count, for the duty-cycle ECO, whose wires
# differ with it: $(1) script, $(2) log, $(3) threads
run_router_threads = $(ROUTER) -no_init -threads $(3) -exit $(1) > $(2) 2>&1
