# laypnr's own settings, read by every layout session once the design is loaded

# laypnr buffers nets that run over or into hardened blocks against coupling from their
# neighbours. No limit of the project asks for that, and at the top it took about two thousand
# buffers in each repair of the design, with their power.
set_signoff_parts -noise_cures 0
