# The router's own options, for the flow settings (flow/config.mk).

# clock tree builder: slew aim at the register pins and skew limit, in the library's time unit
pnr_cts_limits = -max_slew $(1) -max_skew $(2)
