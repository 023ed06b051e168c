# Slice routed up to M7

# Expect: signals route up to M7
set ::env(MAX_ROUTING_LAYER) M7
