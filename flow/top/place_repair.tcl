# setup repair before legalization
# The stock placement step repairs only slew and load, and the crossbar's fan-in to the FIFOs leaves weak gates
# on long spine wires, so setup is repaired here on the placed wire estimate.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
