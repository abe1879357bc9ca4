// Slice sizing, shared by cpd_slice and the top's credit window
localparam DESC_DEPTH = 19;
