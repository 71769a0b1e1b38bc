# file: sme_regs.sv
# run: +test=handshake
# The core reset clears the held read data, and its clock gate opens in reset to let it.
/u_answer_gate/,/);/s/\.rst_n       (1'b1),/.rst_n       (rst_n),/
s/    reg_rdata <= read_value;/    reg_rdata <= rst_n ? read_value : '0;/
