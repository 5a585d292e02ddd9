# Bad input for make route-steps-check-bad: the router's second iteration with offset -1 instead of -2
lset route_strategy 1 1 -1
