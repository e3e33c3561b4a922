localparam LANES = 1;
