// Bank arbiter
module bank_arbiter
    import csr_pkg::*;
(
    input  logic                         clk,
    input  logic                         reset_n,

    input  logic [VALUE_BANKS-1:0]       writer_write,
    input  logic [VALUE_BANKS-1:0]       bank_request [READERS],
    output logic [READERS-1:0]           granted,
    output logic [READERS-1:0]           bank_select  [VALUE_BANKS],
    output logic [2:0]                   stall_count
);

    // Rotating priority per bank, moved past the last granted reader
    logic [READER_BITS-1:0] priority_q [VALUE_BANKS];
    logic [READER_BITS-1:0] winner     [VALUE_BANKS];
    logic                   any_grant  [VALUE_BANKS];
    logic [READER_BITS-1:0] candidate;

    always_comb begin
        candidate = '0;
        for (int b = 0; b < VALUE_BANKS; b++) begin
            bank_select[b] = '0;
            winner[b] = '0;
            any_grant[b] = 1'b0;
            for (int k = 0; k < READERS; k++) begin
                candidate = READER_BITS'((int'(priority_q[b]) + k) % READERS);
                if (!any_grant[b] && !writer_write[b] && bank_request[candidate][b]) begin
                    any_grant[b] = 1'b1;
                    winner[b] = candidate;
                    bank_select[b][candidate] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int b = 0; b < VALUE_BANKS; b++)
                priority_q[b] <= '0;
        end else begin
            for (int b = 0; b < VALUE_BANKS; b++) begin
                if (any_grant[b])
                    priority_q[b] <= (32'(winner[b]) == READERS - 1) ? '0 : winner[b] + 1'b1;
            end
        end
    end

    // Count readers that asked and lost
    always_comb begin
        stall_count = 3'd0;
        for (int r = 0; r < READERS; r++) begin
            granted[r] = 1'b0;
            for (int b = 0; b < VALUE_BANKS; b++)
                granted[r] = granted[r] | bank_select[b][r];
            stall_count = stall_count + {2'd0, (|bank_request[r]) && !granted[r]};
        end
    end

endmodule
