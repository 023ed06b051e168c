# Top sized for another utilization

# Expect: flow sets CORE_UTILIZATION
set ::env(CORE_UTILIZATION) 60
