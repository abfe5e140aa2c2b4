// Sixteen-word asynchronous envelope FIFO with Gray pointers, a registered head and a flush handshake.
module top_seq_fifo (
    input  wire        scan_en,
    input  wire        seq_clk,
    input  wire        write_rst_n,         // core reset, seen in seq_clk
    input  wire        seq_rst_n,           // sequencer reset, seen in seq_clk
    input  wire        seq_live,            // sequencer reset released, asserted in step with seq_clk
    input  wire        seq_valid,
    input  wire [35:0] seq_word,
    output wire        seq_ready,

    input  wire        core_clk,
    input  wire        read_rst_n,          // core reset
    input  wire        head_pop,            // head word taken in this cycle
    output reg         head_valid,
    output reg  [35:0] head_word
);

    reg [35:0] storage [0:15];
    reg  [4:0] read_bin;
    reg  [4:0] read_gray_core;
    reg        flushing;

    // WRITE SIDE
    // A sequencer reset stops the write side at a seq_clk edge and empties the read side through the
    // flush handshake. The pointers keep their count, so the read side never sees them jump.
    reg  [4:0] write_bin;
    reg  [4:0] write_gray;
    reg        written;                     // words taken since the last core reset or flush
    reg        flush_request;
    reg        flushed;                     // this sequencer reset's flush is over
    reg        accepting;
    wire [4:0] read_gray_seq;
    wire       flushing_seq;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_read_pointer_sync
            cal_sync u_sync (
                .clk   (seq_clk),
                .rst_n (write_rst_n),
                .d     (read_gray_core[i]),
                .q     (read_gray_seq[i])
            );
        end
    endgenerate

    cal_sync u_flushing_sync (
        .clk   (seq_clk),
        .rst_n (write_rst_n),
        .d     (flushing),
        .q     (flushing_seq)
    );

    // FLUSH REQUEST
    // Four phases: a request rises only once the last acknowledge has fallen, and falls with the next.
    // Without words since the last core reset or flush there is nothing to empty, so a sequencer reset
    // that overlaps a core reset asks for no flush and the port is ready as soon after both.
    wire write_take;

    always @(posedge seq_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            written       <= 1'b0;
            flush_request <= 1'b0;
            flushed       <= 1'b0;
            accepting     <= 1'b0;
        end else begin
            if (flush_request) begin
                flush_request <= ~flushing_seq;
            end else begin
                flush_request <= ~seq_live & ~flushed & written & ~flushing_seq;
            end
            flushed <= ~seq_live & (flushed | (flush_request & flushing_seq));

            if (flush_request && flushing_seq) begin
                written <= 1'b0;
            end else if (write_take) begin
                written <= 1'b1;
            end

            accepting <= seq_live & ~flush_request;
        end
    end

    wire full = (write_gray == {~read_gray_seq[4:3], read_gray_seq[2:0]});
    assign write_take = seq_valid & accepting & ~full;

    // The port falls at once with either reset. A word taken in the cycles before accepting follows is
    // emptied by the flush, as the sequencer expects of a word that it saw refused.
    reg port_open;

    always @(posedge seq_clk or negedge seq_rst_n) begin
        if (!seq_rst_n) begin
            port_open <= 1'b0;
        end else begin
            port_open <= 1'b1;
        end
    end

    assign seq_ready = port_open & accepting & ~full;

    wire [4:0] write_bin_next = write_bin + 5'd1;

    always @(posedge seq_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_bin  <= 5'd0;
            write_gray <= 5'd0;
        end else if (write_take) begin
            write_bin  <= write_bin_next;
            write_gray <= write_bin_next ^ (write_bin_next >> 1);
        end
    end

    // A word is written once in sixteen pushes, so each has a clock gate instead of a hold mux
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_word
            wire word_load = write_take && write_bin[3:0] == i;
            wire word_clk;

            cal_clock_gate u_word_gate (
                .clk         (seq_clk),
                .enable      (word_load),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                storage[i] <= seq_word;
            end

            // GATE CHECK
            always @(posedge seq_clk) begin
                if (write_rst_n && write_take && write_bin[3:0] == i) begin
                    assert (word_load);
                end
            end
        end
    endgenerate

    // READ SIDE
    wire [4:0] write_gray_core;
    wire       flush_core;

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_write_pointer_sync
            cal_sync u_sync (
                .clk   (core_clk),
                .rst_n (read_rst_n),
                .d     (write_gray[i]),
                .q     (write_gray_core[i])
            );
        end
    endgenerate

    cal_sync u_flush_sync (
        .clk   (core_clk),
        .rst_n (read_rst_n),
        .d     (flush_request),
        .q     (flush_core)
    );

    // FLUSH
    // While the request stands, the read pointer follows the write pointer and the head empties at
    // core edges, so the dispatcher sees the head word either whole or gone.
    reg [4:0] write_bin_core;

    always @(*) begin
        write_bin_core[4] = write_gray_core[4];
        write_bin_core[3] = write_bin_core[4] ^ write_gray_core[3];
        write_bin_core[2] = write_bin_core[3] ^ write_gray_core[2];
        write_bin_core[1] = write_bin_core[2] ^ write_gray_core[1];
        write_bin_core[0] = write_bin_core[1] ^ write_gray_core[0];
    end

    wire       empty = (read_gray_core == write_gray_core);
    wire       head_load = (~head_valid | head_pop) & ~empty & ~flush_core;
    wire [4:0] read_bin_next = read_bin + 5'd1;

    always @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_bin       <= 5'd0;
            read_gray_core <= 5'd0;
            head_valid     <= 1'b0;
            flushing       <= 1'b0;
        end else begin
            flushing <= flush_core;

            if (flush_core) begin
                read_bin       <= write_bin_core;
                read_gray_core <= write_gray_core;
            end else if (head_load) begin
                read_bin       <= read_bin_next;
                read_gray_core <= read_bin_next ^ (read_bin_next >> 1);
            end

            if (head_load) begin
                head_valid <= 1'b1;
            end else if (head_pop || flush_core) begin
                head_valid <= 1'b0;
            end
        end
    end

    always @(posedge core_clk) begin
        if (head_load) begin
            head_word <= storage[read_bin[3:0]];
        end
    end

endmodule
