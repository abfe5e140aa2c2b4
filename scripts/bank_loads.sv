// CHANNEL

module power_channel_loads (
    input wire clk,
    input wire rst_n,
    input wire setting_load
);

    longint cycles = 0;
    longint setting = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            cycles <= cycles + 1;
            if (setting_load) setting <= setting + 1;
        end
    end

    final begin
        $display("LOADS\t%m\tcycles\tclk\t%0d\t%0d", cycles, cycles);
        $display("LOADS\t%m\tfrequency\tclk\t%0d\t%0d", setting, cycles);
        $display("LOADS\t%m\tloop_delay\tclk\t%0d\t%0d", setting, cycles);
    end

endmodule

module power_ref_delay_loads (
    input wire       clk,
    input wire       rst_n,
    input wire       write,
    input wire [4:0] write_index
);

    localparam DEPTH = 18;

    longint cycles = 0;
    longint entry [DEPTH];
    int     index;

    initial foreach (entry[i]) entry[i] = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            cycles <= cycles + 1;
            for (int i = 0; i < DEPTH; i++) begin
                if (write && write_index == i) entry[i] <= entry[i] + 1;
            end
        end
    end

    final begin
        for (index = 0; index < DEPTH; index++) begin
            $display("LOADS\t%m\tentry[%0d]\tclk\t%0d\t%0d", index, entry[index], cycles);
        end
    end

endmodule

module power_nco_loads (
    input wire clk,
    input wire rst_n,
    input wire phase_load
);

    longint cycles = 0;
    longint phase = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            cycles <= cycles + 1;
            if (phase_load) phase <= phase + 1;
        end
    end

    final $display("LOADS\t%m\tphase\tclk\t%0d\t%0d", phase, cycles);

endmodule

module power_host_loads (
    input wire clk,
    input wire rst_n,
    input wire request_load
);

    longint cycles = 0;
    longint request = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            cycles <= cycles + 1;
            if (request_load) request <= request + 1;
        end
    end

    final begin
        $display("LOADS\t%m\taccess_bin\tclk\t%0d\t%0d", request, cycles);
        $display("LOADS\t%m\taccess_data\tclk\t%0d\t%0d", request, cycles);
    end

endmodule

module power_lms_loads (
    input wire clk,
    input wire rst_n,
    input wire rotation_load,
    input wire error_load,
    input wire update_load
);

    longint cycles = 0;
    longint rotation = 0;
    longint error = 0;
    longint update = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            cycles <= cycles + 1;
            if (rotation_load) rotation <= rotation + 1;
            if (error_load) error <= error + 1;
            if (update_load) update <= update + 1;
        end
    end

    final begin
        $display("LOADS\t%m\trotation_i\tclk\t%0d\t%0d", rotation, cycles);
        $display("LOADS\t%m\trotation_q\tclk\t%0d\t%0d", rotation, cycles);
        $display("LOADS\t%m\terror_re\tclk\t%0d\t%0d", error, cycles);
        $display("LOADS\t%m\terror_im_saturated\tclk\t%0d\t%0d", error, cycles);
        $display("LOADS\t%m\terror_im_shifted\tclk\t%0d\t%0d", error, cycles);
        $display("LOADS\t%m\tupdate_error\tclk\t%0d\t%0d", update, cycles);
        $display("LOADS\t%m\tupdate_im\tclk\t%0d\t%0d", update, cycles);
    end

endmodule

module power_table_port_loads (
    input wire clk,
    input wire rst_n,
    input wire data_load
);

    longint cycles = 0;
    longint data = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            cycles <= cycles + 1;
            if (data_load) data <= data + 1;
        end
    end

    final $display("LOADS\t%m\tlms_data\tclk\t%0d\t%0d", data, cycles);

endmodule

module power_cmac_loads (
    input wire        clk,
    input wire        rst_n,
    input wire        issue,
    input wire [97:0] operands
);

    longint      cycles = 0;
    longint      idle = 0;
    longint      changed = 0;
    logic [97:0] previous = '0;

    // The operand flops load every cycle, so an operand that differs from the cycle before in a cycle
    // without an issue toggles them for nothing.
    always @(posedge clk) begin
        previous <= operands;
        if (rst_n) begin
            cycles <= cycles + 1;
            if (!issue) begin
                idle <= idle + 1;
                if (operands != previous) changed <= changed + 1;
            end
        end
    end

    final begin
        $display("LOADS\t%m\tidle\tclk\t%0d\t%0d", idle, cycles);
        $display("LOADS\t%m\tidle_operand_change\tclk\t%0d\t%0d", changed, cycles);
    end

endmodule

// TOP

module power_block_cycles (
    input wire core_clk,
    input wire core_rst_n,
    input wire hclk,
    input wire hclk_rst_n,
    input wire seq_clk,
    input wire seq_rst_n
);

    longint core = 0;
    longint host = 0;
    longint sequencer = 0;

    always @(posedge core_clk) if (core_rst_n) core <= core + 1;
    always @(posedge hclk) if (hclk_rst_n) host <= host + 1;
    always @(posedge seq_clk) if (seq_rst_n) sequencer <= sequencer + 1;

    final begin
        $display("LOADS\t%m\tcycles\tcore_clk\t%0d\t%0d", core, core);
        $display("LOADS\t%m\tcycles\thclk\t%0d\t%0d", host, host);
        $display("LOADS\t%m\tcycles\tseq_clk\t%0d\t%0d", sequencer, sequencer);
    end

endmodule

// The field decode is repeated from the ports, as the RTL writes it, because its wires live in a
// generate branch that the global bank does not have.
module power_config_bank_loads #(
    parameter TONES   = 4,
    parameter CHANNEL = 0
) (
    input wire        hclk,
    input wire        hclk_rst_n,
    input wire        write_enable,
    input wire [11:2] write_address,
    input wire        core_clk,
    input wire        core_rst_n,
    input wire        apply
);

    wire [11:0] write_byte = {write_address, 2'b00};
    wire [3:0]  base = CHANNEL + 1;
    wire        write_hit = write_enable && (write_byte[11:8] == base);

    longint host_cycles = 0;
    longint core_cycles = 0;
    longint active = 0;
    longint frequency [TONES];
    longint scale [TONES];
    int     index;

    initial begin
        foreach (frequency[t]) frequency[t] = 0;
        foreach (scale[t]) scale[t] = 0;
    end

    always @(posedge hclk) begin
        if (hclk_rst_n) begin
            host_cycles <= host_cycles + 1;
            for (int t = 0; t < TONES; t++) begin
                if (write_hit && write_byte[7:0] == 8'h10 + 8'h10 * t) frequency[t] <= frequency[t] + 1;
                if (write_hit && write_byte[7:0] == 8'h14 + 8'h10 * t) scale[t] <= scale[t] + 1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            core_cycles <= core_cycles + 1;
            if (apply) active <= active + 1;
        end
    end

    final begin
        $display("LOADS\t%m\tactive\tcore_clk\t%0d\t%0d", active, core_cycles);
        if (CHANNEL < 4) begin
            for (index = 0; index < TONES; index++) begin
                $display("LOADS\t%m\tshadow.frequency[%0d]\thclk\t%0d\t%0d", index, frequency[index], host_cycles);
                $display("LOADS\t%m\tshadow.scale[%0d]\thclk\t%0d\t%0d", index, scale[index], host_cycles);
            end
        end
    end

endmodule

module power_seq_fifo_loads (
    input wire       seq_clk,
    input wire       write_rst_n,
    input wire       write_take,
    input wire [4:0] write_bin,
    input wire       core_clk,
    input wire       read_rst_n,
    input wire       head_load
);

    longint write_cycles = 0;
    longint read_cycles = 0;
    longint head = 0;
    longint storage [16];
    int     index;

    initial foreach (storage[i]) storage[i] = 0;

    always @(posedge seq_clk) begin
        if (write_rst_n) begin
            write_cycles <= write_cycles + 1;
            for (int i = 0; i < 16; i++) begin
                if (write_take && write_bin[3:0] == i) storage[i] <= storage[i] + 1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (read_rst_n) begin
            read_cycles <= read_cycles + 1;
            if (head_load) head <= head + 1;
        end
    end

    final begin
        for (index = 0; index < 16; index++) begin
            $display("LOADS\t%m\tstorage[%0d]\tseq_clk\t%0d\t%0d", index, storage[index], write_cycles);
        end
        $display("LOADS\t%m\thead_word\tcore_clk\t%0d\t%0d", head, read_cycles);
    end

endmodule

module power_dispatcher_loads #(
    parameter TONES = 4
) (
    input wire               clk,
    input wire               rst_n,
    input wire [3:0]         running,
    input wire [4*TONES-1:0] move,
    input wire [4*TONES-1:0] release_word,
    input wire               drop_load
);

    localparam WORDS = 4 * TONES;

    longint cycles = 0;
    longint drop = 0;
    longint held [WORDS];
    longint valid [WORDS];
    longint released [WORDS];
    longint envelope [4];
    int     index;

    initial begin
        foreach (held[w]) begin
            held[w] = 0;
            valid[w] = 0;
            released[w] = 0;
        end
        foreach (envelope[c]) envelope[c] = 0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            cycles <= cycles + 1;
            if (drop_load) drop <= drop + 1;
            for (int w = 0; w < WORDS; w++) begin
                if (move[w]) held[w] <= held[w] + 1;
                if (!running[w / TONES] || move[w]) valid[w] <= valid[w] + 1;
                if (!running[w / TONES] || move[w] || release_word[w]) released[w] <= released[w] + 1;
            end
            for (int c = 0; c < 4; c++) begin
                if (|release_word[c*TONES +: TONES]) envelope[c] <= envelope[c] + 1;
            end
        end
    end

    final begin
        for (index = 0; index < WORDS; index++) begin
            $display("LOADS\t%m\theld[%0d]\tcore_clk\t%0d\t%0d", index, held[index], cycles);
            $display("LOADS\t%m\theld_valid[%0d]\tcore_clk\t%0d\t%0d", index, valid[index], cycles);
            $display("LOADS\t%m\theld_released[%0d]\tcore_clk\t%0d\t%0d", index, released[index], cycles);
        end
        for (index = 0; index < 4; index++) begin
            $display("LOADS\t%m\tenvelope[%0d]\tcore_clk\t%0d\t%0d", index, envelope[index], cycles);
        end
        $display("LOADS\t%m\tdrop_count\tcore_clk\t%0d\t%0d", drop, cycles);
    end

endmodule

module power_core_access_loads (
    input wire hclk,
    input wire hclk_rst_n,
    input wire access_start,
    input wire clk,
    input wire rst_n,
    input wire table_load,
    input wire result_load
);

    longint host_cycles = 0;
    longint core_cycles = 0;
    longint request = 0;
    longint table_fields = 0;
    longint result = 0;

    always @(posedge hclk) begin
        if (hclk_rst_n) begin
            host_cycles <= host_cycles + 1;
            if (access_start) request <= request + 1;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            core_cycles <= core_cycles + 1;
            if (table_load) table_fields <= table_fields + 1;
            if (result_load) result <= result + 1;
        end
    end

    final begin
        $display("LOADS\t%m\taddress\thclk\t%0d\t%0d", request, host_cycles);
        $display("LOADS\t%m\twrite_data\thclk\t%0d\t%0d", request, host_cycles);
        $display("LOADS\t%m\ttbl_write_data\tcore_clk\t%0d\t%0d", table_fields, core_cycles);
        $display("LOADS\t%m\tresult_data\tcore_clk\t%0d\t%0d", result, core_cycles);
    end

endmodule

module power_ahb_slave_loads (
    input wire hclk,
    input wire hclk_rst_n,
    input wire write_bus_load,
    input wire address_load
);

    longint cycles = 0;
    longint write_bus = 0;
    longint address = 0;

    always @(posedge hclk) begin
        if (hclk_rst_n) begin
            cycles <= cycles + 1;
            if (write_bus_load) write_bus <= write_bus + 1;
            if (address_load) address <= address + 1;
        end
    end

    final begin
        $display("LOADS\t%m\tbus_write_data\thclk\t%0d\t%0d", write_bus, cycles);
        $display("LOADS\t%m\ttransfer_address\thclk\t%0d\t%0d", address, cycles);
    end

endmodule

module power_capture_loads (
    input wire capture_clk,
    input wire rst_n
);

    longint cycles = 0;

    always @(posedge capture_clk) if (rst_n) cycles <= cycles + 1;

    final $display("LOADS\t%m\tcycles\tcapture_clk\t%0d\t%0d", cycles, cycles);

endmodule

// BINDS
// Conditions are written as the RTL writes them, in the scope of the bound module.

bind cal_channel power_channel_loads u_power_loads (
    .clk          (clk),
    .rst_n        (rst_n),
    .setting_load (!started)
);

bind cal_ch_ref_delay power_ref_delay_loads u_power_loads (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (write),
    .write_index (write_index)
);

bind cal_ch_nco power_nco_loads u_power_loads (
    .clk        (clk),
    .rst_n      (rst_n),
    .phase_load (load || run || step)
);

bind cal_ch_host power_host_loads u_power_loads (
    .clk          (clk),
    .rst_n        (rst_n),
    .request_load (request && !busy)
);

bind cal_ch_lms power_lms_loads u_power_loads (
    .clk           (clk),
    .rst_n         (rst_n),
    .rotation_load (|dump),
    .error_load    (rotation_done),
    .update_load   (error_done)
);

bind cal_ch_table_port power_table_port_loads u_power_loads (
    .clk       (clk),
    .rst_n     (rst_n),
    .data_load (state == ARRIVE || (state == HOLD && lms_update))
);

bind cal_ch_cmac power_cmac_loads u_power_loads (
    .clk      (clk),
    .rst_n    (rst_n),
    .issue    (issue),
    .operands ({operand_a, operand_b, operand_c, operand_d, operand_k, issue_tag, shift_long})
);

bind aegirine_cal power_block_cycles u_power_loads (
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_sync_n),
    .hclk       (hclk_root),
    .hclk_rst_n (hresetn),
    .seq_clk    (seq_root_clk),
    .seq_rst_n  (fifo_write_rst_n)
);

bind top_config_bank power_config_bank_loads #(
    .TONES   (TONES),
    .CHANNEL (CHANNEL)
) u_power_loads (
    .hclk          (hclk),
    .hclk_rst_n    (hclk_rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apply         (apply)
);

bind top_seq_fifo power_seq_fifo_loads u_power_loads (
    .seq_clk     (seq_clk),
    .write_rst_n (write_rst_n),
    .write_take  (write_take),
    .write_bin   (write_bin),
    .core_clk    (core_clk),
    .read_rst_n  (read_rst_n),
    .head_load   (head_load)
);

bind top_dispatcher power_dispatcher_loads #(
    .TONES (TONES)
) u_power_loads (
    .clk          (clk),
    .rst_n        (rst_n),
    .running      (running),
    .move         (move),
    .release_word (release_word),
    .drop_load    (drop_clear || (dropped && drop_count != 16'hFFFF))
);

bind top_core_access power_core_access_loads u_power_loads (
    .hclk         (hclk),
    .hclk_rst_n   (hclk_rst_n),
    .access_start (access_start),
    .clk          (clk),
    .rst_n        (rst_n),
    .table_load   (state == IDLE && request_core && region == 2'd1),
    .result_load  ((state == IDLE && request_core && (region == 2'd1 ? !running[address_channel] : region != 2'd2))
                   || (state == TABLE && tbl_done[table_channel])
                   || (state == CAPTURE && capture_read_done))
);

bind top_ahb_slave power_ahb_slave_loads u_power_loads (
    .hclk           (hclk),
    .hclk_rst_n     (hclk_rst_n),
    .write_bus_load (state == HCLK_ACCESS),
    .address_load   (accept)
);

bind top_capture power_capture_loads u_power_loads (
    .capture_clk (capture_clk),
    .rst_n       (rst_n)
);
