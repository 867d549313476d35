// Engine-wide sizes and pipeline depths
localparam integer COLUMNS = 40;
localparam integer LAYERS = 8;
localparam integer LAYER_WEIGHT = 20;
localparam integer ITERATIONS = 12;
localparam integer ELEMENTS = 64;
localparam integer POSTERIOR_BITS = 7;
localparam integer MESSAGE_BITS = 6;
localparam integer LLR_BITS = 4;
localparam integer BELIEF_BITS = 12;

// Slip unit timing, in cycles: the column's LLR word and beliefs come SLIP_LEAD cycles ahead
// of its posterior word, which leaves SLIP_CYCLES later.
localparam integer SLIP_LEAD = 3;
localparam integer SLIP_CYCLES = 9;
localparam integer ESTIMATE_CYCLES = 4;

// Memory wrapper read latency: request at edge t, data valid after edge t+2
localparam integer MEMORY_READ_CYCLES = 2;
