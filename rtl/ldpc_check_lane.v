// One check-node lane of the layered offset min-sum update.
// On the read side it forms R_old from the stored state of the layer, Q = P - R_old clipped
// to -31 to 31, and the running minimum of |Q| as a one-cycle recurrence. On the write-back
// side it forms R_new from the layer's final state and P_new = Q + R_new for each slot in
// write order, with a saturated Q taken as 48. The next layer's stored state is prefetched
// word by word while the current layer reads.
module ldpc_check_lane (
    input  wire        clk,

    input  wire        state_load,
    input  wire [15:0] state_word,

    input  wire        advance,
    input  wire [4:0]  old_slot,
    input  wire        old_zero,
    input  wire        edge_sign,
    input  wire [6:0]  posterior,
    output reg  [5:0]  q,

    input  wire        minimum_valid,
    input  wire        minimum_restart,
    input  wire [4:0]  minimum_slot,
    output wire [15:0] final_state,

    input  wire [4:0]  write_slot,
    input  wire [5:0]  delayed_q,
    output reg  [6:0]  posterior_new
);

    localparam [4:0] MAGNITUDE_LIMIT = 5'd31;

    // Check-message magnitude of a minimum, min(max(m - 2, 0), 15)
    function [3:0] message;
        input [4:0] minimum;
        begin
            if (minimum >= 5'd17) begin
                message = 4'd15;
            end else if (minimum > 5'd2) begin
                message = minimum[3:0] - 4'd2;
            end else begin
                message = 4'd0;
            end
        end
    endfunction

    // State words hold min1 [4:0], min2 [9:5], index [14:10] and sign product [15]
    reg  [15:0] next_state;
    reg  [3:0]  current_min1;
    reg  [3:0]  current_min2;
    reg  [4:0]  current_index;
    reg         current_sign;

    reg  [6:0]  old_value;

    reg  [4:0]  running_min1;
    reg  [4:0]  running_min2;
    reg  [4:0]  running_index;
    reg         running_sign;
    reg  [4:0]  final_min1;
    reg  [4:0]  final_min2;
    reg  [4:0]  final_index;
    reg         final_sign;

    reg  [3:0]  new_magnitude;
    reg         new_sign_product;

    // Prefetch of the next layer's state
    // The word is held as read and turned into check-message magnitudes when the layer
    // advances, which keeps each memory output bit at one load per lane.
    always @(posedge clk) begin
        if (state_load) begin
            next_state <= state_word;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            current_min1 <= message(next_state[4:0]);
            current_min2 <= message(next_state[9:5]);
            current_index <= next_state[14:10];
            current_sign <= next_state[15];
        end
    end

    // R_old as a signed value
    wire       old_at_index = (old_slot == current_index);
    wire [3:0] old_magnitude = old_at_index ? current_min2 : current_min1;
    wire       old_negative = current_sign ^ edge_sign;
    wire [6:0] old_signed = old_negative ? -{3'b000, old_magnitude} : {3'b000, old_magnitude};

    always @(posedge clk) begin
        old_value <= old_zero ? 7'd0 : old_signed;
    end

    // Q = P - R_old in sign and magnitude, clipped to 31
    wire [7:0] difference = {posterior[6], posterior} - {old_value[6], old_value};
    wire       difference_negative = difference[7];
    wire [7:0] difference_magnitude = difference_negative ? -difference : difference;
    wire       difference_large = |difference_magnitude[7:5];
    wire [4:0] q_magnitude = difference_large ? MAGNITUDE_LIMIT : difference_magnitude[4:0];

    always @(posedge clk) begin
        q <= {difference_negative, q_magnitude};
    end

    // Running minimum
    // The layer's last slot loads the final state and restarts the running state at once,
    // so the recurrence needs no first-slot select in front of its comparators.
    wire       below_min1 = (q[4:0] < running_min1);
    wire       below_min2 = (q[4:0] < running_min2);
    wire [4:0] update_min1 = below_min1 ? q[4:0] : running_min1;
    wire [4:0] update_min2 = below_min1 ? running_min1 : (below_min2 ? q[4:0] : running_min2);
    wire [4:0] update_index = below_min1 ? minimum_slot : running_index;
    wire       update_sign = running_sign ^ q[5];

    always @(posedge clk) begin
        if (minimum_restart) begin
            running_min1 <= MAGNITUDE_LIMIT;
            running_min2 <= MAGNITUDE_LIMIT;
            running_index <= 5'd0;
            running_sign <= 1'b0;
        end else if (minimum_valid) begin
            running_min1 <= update_min1;
            running_min2 <= update_min2;
            running_index <= update_index;
            running_sign <= update_sign;
        end
    end

    always @(posedge clk) begin
        if (minimum_restart & minimum_valid) begin
            final_min1 <= update_min1;
            final_min2 <= update_min2;
            final_index <= update_index;
            final_sign <= update_sign;
        end
    end

    assign final_state = {final_sign, final_index, final_min2, final_min1};

    // R_new magnitude of the write-back slot
    wire       new_at_index = (write_slot == final_index);
    wire [3:0] final_message1 = message(final_min1);
    wire [3:0] final_message2 = message(final_min2);

    always @(posedge clk) begin
        new_magnitude <= new_at_index ? final_message2 : final_message1;
        new_sign_product <= final_sign;
    end

    // P_new = Q + R_new
    // A saturated Q stands for 48, where P - R_old lies once the posterior has reached its
    // limit, so that a converged bit keeps its level instead of losing what Q could not hold.
    // |Q| <= 48 and |R_new| <= 15, so the 7-bit sum never needs saturation.
    wire       delayed_negative = delayed_q[5];
    wire       delayed_saturated = &delayed_q[4:0];
    wire [5:0] held_magnitude = delayed_saturated ? 6'd48 : {1'b0, delayed_q[4:0]};
    wire       new_negative = new_sign_product ^ delayed_negative;
    wire [6:0] q_signed = delayed_negative ? -{1'b0, held_magnitude} : {1'b0, held_magnitude};
    wire [6:0] r_signed = new_negative ? -{3'b000, new_magnitude} : {3'b000, new_magnitude};

    always @(posedge clk) begin
        posterior_new <= q_signed + r_signed;
    end

endmodule
