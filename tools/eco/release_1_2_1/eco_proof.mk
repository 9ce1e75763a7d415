# Cut-point proofs of the ECO cone analysis (eqcheck)
#
# scripts/eco_cones.py runs ECO_PROVE in each proof folder on the two cones
# in in/. eqcheck exits 0 for equal and 1 for different, as the script
# expects; 2 (no answer) and every other exit leave the cut undecided, which
# fails the script. The library path must be real, since eqcheck refuses a
# path through a symbolic link.
ECO_PROVE = eqcheck in/patched.v in/frozen.v --top cone --lib $(realpath $(SLOW_CELL_LIB)) \
  --mode strict --const scan_en=0 --const test_mode=0 --wall 120 --threads 1 --report report.json
