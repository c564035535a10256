# The simulator behind the project's own checks. Other make files name only the variables set here.

# four-state simulation, for the SRAM, reset and scan checks
SIMULATE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/simulate.sh
