# file: sme.sv
# run: +test=chains
# disp_idle no longer falls at the take itself, so it reads high in the cycle after an instruction is taken.
s/& ~(disp_valid & disp_ready);/\& 1'b1;/
