# functional power: forwarded store streams, instruction fetch and full-rate scrubbing
[power]
workload = "test=workload"
mode = "func"
