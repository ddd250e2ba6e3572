// Release ingress queue
module lm_release_queue
    import lm_pkg::*;
#(
    parameter int DEPTH = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   open,

    // port
    input  logic                   rel_valid,
    output logic                   rel_ready,
    input  logic [STRIPE_BITS-1:0] rel_stripe,
    input  logic [1:0]             rel_count,
    input  logic [TAG_BITS-1:0]    rel_tag,

    // head
    output logic                   head_valid,
    output logic [STRIPE_BITS-1:0] head_stripe,
    output logic [1:0]             head_count,
    output logic [TAG_BITS-1:0]    head_tag,
    output logic [STRIPE_BITS-3:0] head_upper_next,
    output logic                   head_followed,
    input  logic                   pop
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int WORD_BITS = STRIPE_BITS + 2 + TAG_BITS + STRIPE_BITS - 2;

    logic [WORD_BITS-1:0]    storage [DEPTH];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS:0]   used;
    logic                    push;
    logic [POINTER_BITS:0]   used_next;

    assign push = rel_valid && rel_ready;
    assign used_next = used + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            used <= '0;
            rel_ready <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            used <= used_next;
            rel_ready <= open && (used_next < (POINTER_BITS + 1)'(DEPTH));
        end
    end

    // The head word is held in its own register, so that the issue stage
    // reads it straight from flops. Only the late pop chooses between words
    // that are already known at the start of the cycle.
    logic [WORD_BITS-1:0]    incoming;
    logic [WORD_BITS-1:0]    following;
    logic [WORD_BITS-1:0]    head;

    assign incoming = {rel_stripe, rel_count, rel_tag, rel_stripe[STRIPE_BITS-1:2] + 1'b1};
    assign following = storage[read_pointer + 1'b1];

    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_pointer] <= incoming;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            head <= (used > (POINTER_BITS + 1)'(1)) ? following : incoming;
        end else if (used == '0) begin
            head <= incoming;
        end
    end

    assign head_valid = used != '0;
    assign head_followed = used > (POINTER_BITS + 1)'(1);
    assign {head_stripe, head_count, head_tag, head_upper_next} = head;

endmodule
