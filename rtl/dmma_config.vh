localparam integer BQ_DEPTH = 8;
