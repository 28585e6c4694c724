# Flat timing, power and layout targets
