# Scan shift and reset simulations of the netlists
