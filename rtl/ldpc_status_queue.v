// Four-entry queue of status requests waiting for their place in the output
module ldpc_status_queue (
    input  wire        clk,
    input  wire        reset,

    input  wire        push,
    input  wire [2:0]  push_tag,
    input  wire [15:0] push_discards,
    input  wire [7:0]  push_penalty,
    input  wire        push_slip_enable,

    input  wire        pop,
    output wire        head_valid,
    output wire [2:0]  head_tag,
    output wire [15:0] head_discards,
    output wire [7:0]  head_penalty,
    output wire        head_slip_enable
);

    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [27:0] entry [0:3];

    // Pointers with a wrap bit
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (push) begin
            entry[write_pointer[1:0]] <= {push_slip_enable, push_penalty, push_discards, push_tag};
        end
    end

    // Head
    wire [27:0] head = entry[read_pointer[1:0]];

    assign head_valid = (write_pointer != read_pointer);
    assign head_tag = head[2:0];
    assign head_discards = head[18:3];
    assign head_penalty = head[26:19];
    assign head_slip_enable = head[27];

endmodule
