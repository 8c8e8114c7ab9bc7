# Track extrapolator

include flow/flow.mk
include ci.mk
