# The functional core period of this grade, in ps: the one place where it is set. The func and layout
# constraints clock clk at it, every mode bounds the crossings by it, and the bench, the views check and
# the hand-off readme take it from this line (scripts/check_period.py compares design.json with it).
set core_period 800
