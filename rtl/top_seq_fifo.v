// Sixteen-word asynchronous envelope FIFO with Gray pointers, a registered head and a flush on the sequencer reset.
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

    // WRITE SIDE
    // A sequencer reset stops the pointers only in step with seq_clk, and they keep their count, so the
    // read side never sees them jump. The read side is emptied by the flush instead.
    reg  [4:0] write_bin;
    reg  [4:0] write_gray;
    reg        accepting;
    reg        port_open;                   // low from the sequencer reset, and the flush request to core
    wire [4:0] read_gray_seq;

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

    always @(posedge seq_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            accepting <= 1'b0;
        end else begin
            accepting <= seq_live;
        end
    end

    // The port falls at once with the reset, before accepting follows. Words taken in between reach
    // core after the flush request, so the flush empties them with the rest.
    always @(posedge seq_clk or negedge seq_rst_n) begin
        if (!seq_rst_n) begin
            port_open <= 1'b0;
        end else begin
            port_open <= 1'b1;
        end
    end

    wire full = (write_gray == {~read_gray_seq[4:3], read_gray_seq[2:0]});
    wire write_take = seq_valid & accepting & ~full;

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
    // The write pointer takes one flop more than the flush request, so that a word taken after the
    // request was raised is never seen before it.
    wire [4:0] write_gray_sync;
    reg  [4:0] write_gray_core;
    wire       port_open_core;

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_write_pointer_sync
            cal_sync u_sync (
                .clk   (core_clk),
                .rst_n (read_rst_n),
                .d     (write_gray[i]),
                .q     (write_gray_sync[i])
            );
        end
    endgenerate

    always @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_gray_core <= 5'd0;
        end else begin
            write_gray_core <= write_gray_sync;
        end
    end

    cal_sync u_flush_sync (
        .clk   (core_clk),
        .rst_n (read_rst_n),
        .d     (port_open),
        .q     (port_open_core)
    );

    // FLUSH
    // While the request stands, the read pointer follows the write pointer and the head empties at
    // core edges, so the dispatcher sees the head word either whole or gone.
    wire       flush = ~port_open_core;
    reg  [4:0] write_bin_core;

    always @(*) begin
        write_bin_core[4] = write_gray_core[4];
        write_bin_core[3] = write_bin_core[4] ^ write_gray_core[3];
        write_bin_core[2] = write_bin_core[3] ^ write_gray_core[2];
        write_bin_core[1] = write_bin_core[2] ^ write_gray_core[1];
        write_bin_core[0] = write_bin_core[1] ^ write_gray_core[0];
    end

    wire       empty = (read_gray_core == write_gray_core);
    wire       head_load = (~head_valid | head_pop) & ~empty & ~flush;
    wire [4:0] read_bin_next = read_bin + 5'd1;

    always @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_bin       <= 5'd0;
            read_gray_core <= 5'd0;
            head_valid     <= 1'b0;
        end else begin
            if (flush) begin
                read_bin       <= write_bin_core;
                read_gray_core <= write_gray_core;
            end else if (head_load) begin
                read_bin       <= read_bin_next;
                read_gray_core <= read_bin_next ^ (read_bin_next >> 1);
            end

            if (head_load) begin
                head_valid <= 1'b1;
            end else if (head_pop || flush) begin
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
