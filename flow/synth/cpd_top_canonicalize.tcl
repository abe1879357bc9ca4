# Keep the distributor's eight drop stages apart. They hold equal values, so flat synthesis would merge
# them into one register per bit, and that register would then drive all eight slices from one place.
yosys proc
yosys select -set drop_registers cpd_dist/w:gen_drop* %ci1 cpd_dist/t:\$*dff* %i
yosys setattr -set keep 1 @drop_registers
yosys select -clear
