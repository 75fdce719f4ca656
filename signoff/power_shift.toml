# shift power: every chain shifting random data, about half the flops toggling each shift cycle
[power]
workload = "test=shift"
mode = "shift"
