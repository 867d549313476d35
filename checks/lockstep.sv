// Release 1.1 and the low-power revision in lockstep, with the revision at the ports
module gateway_ldpc (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [1:0]   in_type,
    input  wire [255:0] in_data,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [1:0]   out_type,
    output wire         out_last,
    output wire [63:0]  out_data,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam integer SHOWN_DIFFERENCES = 20;

    wire        reference_in_ready;
    wire        reference_out_valid;
    wire [1:0]  reference_out_type;
    wire        reference_out_last;
    wire [63:0] reference_out_data;
    wire [15:0] reference_scan_out;

    reference_gateway_ldpc u_reference (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (reference_in_ready),
        .in_type   (in_type),
        .in_data   (in_data),
        .out_valid (reference_out_valid),
        .out_ready (out_ready),
        .out_type  (reference_out_type),
        .out_last  (reference_out_last),
        .out_data  (reference_out_data),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (reference_scan_out)
    );

    revision_gateway_ldpc u_revision (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_type   (in_type),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_type  (out_type),
        .out_last  (out_last),
        .out_data  (out_data),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Edge count and first difference
    int    edge_count = 0;
    int    compared = 0;
    int    differences = 0;
    int    first_edge = 0;
    string first_port = "";
    logic  reset_seen = 1'b0;

    task automatic report(input string port, input string reference_value, input string revision_value);
        differences++;
        if (differences == 1) begin
            first_edge = edge_count;
            first_port = port;
        end
        if (differences <= SHOWN_DIFFERENCES) begin
            $display("lockstep: edge %0d, %s is %s in release 1.1 and %s in the revision",
                     edge_count, port, reference_value, revision_value);
        end
    endtask

    // Compare at every rising edge
    // The outputs are read before the edge's own updates land, so each compare
    // sees the values that stood through the cycle before it. The compare starts
    // after the first edge with rst_n low, because both copies start unknown.
    always @(posedge clk) begin
        edge_count++;
        if (reset_seen) begin
            compared++;
            if (in_ready !== reference_in_ready) begin
                report("in_ready", $sformatf("%b", reference_in_ready), $sformatf("%b", in_ready));
            end
            if (out_valid !== reference_out_valid) begin
                report("out_valid", $sformatf("%b", reference_out_valid), $sformatf("%b", out_valid));
            end
            if (out_type !== reference_out_type) begin
                report("out_type", $sformatf("%b", reference_out_type), $sformatf("%b", out_type));
            end
            if (out_last !== reference_out_last) begin
                report("out_last", $sformatf("%b", reference_out_last), $sformatf("%b", out_last));
            end
            if (out_data !== reference_out_data) begin
                report("out_data", $sformatf("%h", reference_out_data), $sformatf("%h", out_data));
            end
            if (scan_out !== reference_scan_out) begin
                report("scan_out", $sformatf("%h", reference_scan_out), $sformatf("%h", scan_out));
            end
        end
        if (rst_n === 1'b0) begin
            reset_seen = 1'b1;
        end
    end

    final begin
        if (differences == 0) begin
            $display("lockstep: %0d edges compared, 0 differences", compared);
        end else begin
            $display("lockstep: %0d edges compared, %0d differences, the first at edge %0d on %s",
                     compared, differences, first_edge, first_port);
        end
    end

endmodule
