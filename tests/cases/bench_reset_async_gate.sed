# file: sme_reset_sync.sv
# run: +test=core_reset
# The handshake outputs are gated by the asynchronously cleared flop again, so they fall between clock edges.
s/assign rst_port_n = test_mode ? rst_n : port_q;/assign rst_port_n = test_mode ? rst_n : port_q \& stable;/
