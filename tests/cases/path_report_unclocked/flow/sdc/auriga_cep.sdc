# No constraints
