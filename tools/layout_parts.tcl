# Router settings kept in the design

# Leave out the router's cures of crosstalk
# No limit of this design asks for them, and sign-off times quiet wires. At
# the top they put 10,675 buffers on the spine's nets over and into the
# tiles after global routing, most of them SLVT, and overflowed the spine.
set_signoff_parts -noise_cures 0
