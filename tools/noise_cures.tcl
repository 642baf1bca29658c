# no repeaters against crosstalk at the top: sign-off times no crosstalk,
# and they put about 34,000 buffers on the wires over and into the slices
set_signoff_parts -noise_cures 0
