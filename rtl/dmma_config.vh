localparam integer BQ_DEPTH = 4;
