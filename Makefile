# Track extrapolator

include flow/flow.mk
include eco/revb.mk
include checks_revb.mk
include checks_layout.mk
include checks_netlist.mk
include signoff.mk
include ci.mk
include views.mk
