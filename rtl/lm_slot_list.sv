// First-in first-out list of waiter slots, linked through the link macro.
// The head element is kept in flops, so a pop needs a link read only while a
// second element exists. A pop is refused in the cycle of an append, whose
// link write reaches the macro on the same edge as the pop's read.
module lm_slot_list
    import lm_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    // append, decided this cycle
    input  logic                 append,
    input  logic [SLOT_BITS-1:0] append_slot,
    input  logic                 append_retry,
    input  logic [1:0]           append_bank,
    output logic                 append_links,
    output logic [SLOT_BITS-1:0] tail,

    // head and pop
    output logic                 head_valid,
    output logic [SLOT_BITS-1:0] head_slot,
    output logic                 head_retry,
    output logic [1:0]           head_bank,
    output logic                 pop_allowed,
    output logic                 pop_reads,
    input  logic                 pop,

    // link read of the popped head, one cycle after the pop
    input  link_t                link_data,
    output logic                 empty
);

    logic [SLOT_BITS:0] length;
    logic               reading;
    logic               single;
    logic               double;

    // Empty and single are kept in flops beside the length, because the
    // fetcher's choice between the lists starts from them and a compare of
    // the length took most of a cycle's margin. Only the choice of the next
    // value waits for this cycle's append and pop.
    assign double = length == (SLOT_BITS + 1)'(2);
    assign append_links = append && !empty;
    assign pop_allowed = head_valid && !reading && !append;
    assign pop_reads = !empty && !single;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length <= '0;
            empty <= 1'b1;
            single <= 1'b0;
            reading <= 1'b0;
            head_valid <= 1'b0;
            head_slot <= '0;
            head_retry <= 1'b0;
            head_bank <= '0;
            tail <= '0;
        end else begin
            // append
            if (append) begin
                tail <= append_slot;
                if (empty) begin
                    head_valid <= 1'b1;
                    head_slot <= append_slot;
                    head_retry <= append_retry;
                    head_bank <= append_bank;
                end
            end

            // pop, and the new head one cycle later
            if (pop) begin
                head_valid <= 1'b0;
                reading <= pop_reads;
            end else if (reading) begin
                reading <= 1'b0;
                head_valid <= 1'b1;
                head_slot <= link_data.next;
                head_retry <= link_data.next_retry;
                head_bank <= link_data.next_bank;
            end

            length <= length + {{SLOT_BITS{1'b0}}, append} - {{SLOT_BITS{1'b0}}, pop};
            empty <= (empty && !append) || (single && pop && !append);
            single <= (empty && append) || (single && (append == pop)) || (double && pop && !append);
        end
    end

endmodule
