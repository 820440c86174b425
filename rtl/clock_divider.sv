// AXI clock divider

module clock_divider (
    input  logic clk,
    input  logic rst_n,
    input  logic axi_rst_n_sync,
    output logic divided_clk,
    output logic axi_high,
    output logic div_phase,
    output logic restart_hold,
    output logic axi_open
);

    logic       core_reset_q;
    logic       clear_next;
    logic       clear_q;
    logic       state_q;
    logic       state_copy_q;
    logic       phase_q;
    logic [2:0] restart_count_q;
    logic       open_q;

    // Clear only while both resets are asserted
    always_ff @(posedge clk) begin
        core_reset_q <= ~rst_n;
        clear_q <= clear_next;
    end

    assign clear_next = core_reset_q & ~axi_rst_n_sync;

    // Toggle the divider, with a copy of its state for logic
    always_ff @(posedge clk) begin
        if (clear_q) begin
            state_q <= 1'b0;
            state_copy_q <= 1'b0;
        end else begin
            state_q <= ~state_q;
            state_copy_q <= ~state_copy_q;
        end
    end

    assign divided_clk = state_q;
    assign axi_high = state_copy_q;

    // Flag the cycle that ends on a rising edge of the divided clock.
    // The flag follows the divider through a core reset, so the AXI master
    // can still find the phase then.
    always_ff @(posedge clk) begin
        phase_q <= (clear_q | state_copy_q) & ~clear_next;
    end

    assign div_phase = phase_q;

    // Hold the AXI domain in reset for four edges after a restart.
    // The count changes only on edges where the divided clock falls, so the AXI
    // registers never sample it while it changes.
    always_ff @(posedge clk) begin
        if (clear_q) begin
            restart_count_q <= 3'd4;
        end else if (state_copy_q && restart_count_q != 3'd0) begin
            restart_count_q <= restart_count_q - 3'd1;
        end
    end

    assign restart_hold = (restart_count_q != 3'd0);

    // Hold the AXI outputs low from the clear until the restart count ends,
    // because the AXI registers get no edge while the divider is cleared and
    // power up unknown. The flag rises only on edges where the divided clock
    // rises, and falls only while the AXI outputs are already low or the
    // divided clock is stopping.
    always_ff @(posedge clk) begin
        if (clear_next || clear_q) begin
            open_q <= 1'b0;
        end else begin
            open_q <= (restart_count_q == 3'd0);
        end
    end

    assign axi_open = open_q;

endmodule
