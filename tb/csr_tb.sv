// ============================================================================
// csr_tb.sv : self-checking testbench of csr_top
// ============================================================================
`timescale 1ns/1ps

module csr_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    // Snapshot reader delay R (SNAP_READ_DELAY of the top-level RTL), in
    // cycles. While it is -1 the bin latency cannot be given and the
    // workload run fails.
    localparam int READER_LATENCY = 5;

    // Bin latency of the specification, the same in every build
    localparam int BIN_LATENCY = 13;

    localparam real RESET_NS        = 200.0;
    localparam int  LOAD_CYCLES     = 256;
    localparam int  LOAD_MARGIN     = 16;
    localparam int  STALL_ALLOWANCE = 150;
    localparam int  STALL_AT_PATHS  = 80;
    localparam int  SWEEP_LEN       = 64;

    localparam int SEL_CTRL   = 0;
    localparam int SEL_RESP   = 1;
    localparam int SEL_CODE   = 2;
    localparam int SEL_STATUS = 3;
    localparam int SEL_BYPASS = 4;

    // The cases assume that a ring reset selects CTRL.
    localparam int RING_RESET_SELECT = SEL_CTRL;

    // CTRL at reset above code_len, which is 4 x TAPS - 1
    localparam logic [53:0] CTRL_RESET_HIGH = {16'hFFFF, 8'h00, 20'h00000, 4'h0, 1'b0, 1'b0, 4'h0};

    localparam int ST_CLK_RST_SEEN  = 0;
    localparam int ST_RING_RST_SEEN = 1;
    localparam int ST_UPDATE_LOST   = 2;
    localparam int ST_MARK_ERR      = 3;
    localparam int ST_CUT           = 4;
    localparam int ST_ALIGNED       = 5;
    localparam int ST_LOAD_BUSY     = 6;

    localparam int KIND_SNAP = 0;
    localparam int KIND_PATH = 1;
    localparam int KIND_DOP  = 2;

    localparam int STIM_IDLE   = 0;
    localparam int STIM_CASE   = 1;
    localparam int STIM_SYNTH  = 2;

    localparam int CHECK_OFF     = 0;
    localparam int CHECK_COMPARE = 1;
    localparam int CHECK_OBSERVE = 2;

    localparam int READY_HIGH   = 0;
    localparam int READY_STALLS = 1;
    localparam int READY_RANDOM = 2;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic [15:0] smp_data = '0;
    logic        smp_valid = 1'b0;
    logic        smp_mark = 1'b0;
    logic [63:0] rec_data;
    logic        rec_valid;
    logic [1:0]  rec_kind;
    logic        rec_last;
    logic        rec_ready = 1'b0;
    logic        ring_in = 1'b0;
    logic        ring_shift = 1'b0;
    logic        ring_update = 1'b0;
    logic        ring_out;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [20:0] scan_in = '0;
    logic [20:0] scan_out;

    csr_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .smp_data    (smp_data),
        .smp_valid   (smp_valid),
        .smp_mark    (smp_mark),
        .rec_data    (rec_data),
        .rec_valid   (rec_valid),
        .rec_kind    (rec_kind),
        .rec_last    (rec_last),
        .rec_ready   (rec_ready),
        .ring_in     (ring_in),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .ring_out    (ring_out),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Run settings and results
    // ========================================================================

    string test_name = "compare";
    string first_reset = "both";
    string case_name = "";
    string case_dir;
    string cases_dir = "tests/cases";
    bit    figures = 1'b0;
    int    seed = 1;
    real   clk_ns = 6.45;
    real   ring_ns = 40.0;
    real   watchdog_us = 0.0;
    int    ring_wait;

    int    errors = 0;
    int    reported = 0;
    int    report_limit = 40;
    bit    started = 1'b0;

    function automatic void fail(input string message);
        errors++;
        if (reported < report_limit)
            $display("ERROR at %0.1f ns: %s", $realtime, message);
        else if (reported == report_limit)
            $display("ERROR further errors are counted only");
        reported++;
    endfunction

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ========================================================================
    // Clocks and watchdog
    // ========================================================================

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("first_reset=%s", first_reset));
        void'($value$plusargs("cases=%s", cases_dir));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("ring_ns=%f", ring_ns));
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        void'($value$plusargs("report_limit=%d", report_limit));
        void'($value$plusargs("period_ns=%f", clk_ns));
        void'($value$plusargs("second_stall_beats=%d", second_stall_beats));
        void'($value$plusargs("second_stall_cycles=%d", second_stall_cycles));
        void'($value$plusargs("stall_cycles=%d", stall_cycles_arg));
        void'($value$plusargs("stall_chip=%d", stall_chip_arg));
        void'($value$plusargs("stall_period=%d", stall_period_arg));
        void'($value$plusargs("snapshot_cut=%d", snapshot_cut));
        void'($value$plusargs("snapshot_cut_beats=%d", snapshot_cut_beats));
        figures = $test$plusargs("figures");
        started = 1'b1;
    end

    initial begin
        wait (started);
        forever begin
            #(clk_ns / 2.0);
            clk = ~clk;
        end
    end

    // The ring clock starts at an odd offset so that its edges drift against clk.
    initial begin
        wait (started);
        #(1.37);
        forever begin
            #(ring_ns / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    bit  watchdog_set = 1'b0;

    initial begin
        wait (watchdog_set);
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
        finish_run();
    end

    // ========================================================================
    // Case data
    // ========================================================================

    int           meta [string];
    logic [17:0]  stim [$];
    logic [64:0]  expected [3][$];
    int           expected_records [3];
    int           snap_period [$];
    int           ring_width [$];
    logic [127:0] ring_value [$];
    int           event_line [$];
    int           event_width [$];
    logic [127:0] event_value [$];
    bit           cut_expected;
    int           ext_cut_snapshot;

    function automatic string kind_name(input int kind);
        case (kind)
            KIND_SNAP: return "snapshot";
            KIND_PATH: return "path";
            KIND_DOP:  return "Doppler";
            default:   return "unknown";
        endcase
    endfunction

    function automatic int meta_value(input string key);
        if (!meta.exists(key)) begin
            fail($sformatf("meta.txt of %s has no %s", case_name, key));
            return 0;
        end
        return meta[key];
    endfunction

    task automatic load_meta();
        int    fd;
        string line;
        string key;
        int    value;

        fd = $fopen({case_dir, "/meta.txt"}, "r");
        if (fd == 0) begin
            fail($sformatf("cannot open %s/meta.txt", case_dir));
            return;
        end
        while ($fgets(line, fd) > 0)
            if ($sscanf(line, "%s %d", key, value) == 2)
                meta[key] = value;
        $fclose(fd);
    endtask

    task automatic load_stim();
        int    fd;
        string line;
        int    valid;
        int    mark;
        logic [15:0] data;

        stim.delete();
        fd = $fopen({case_dir, "/stim.txt"}, "r");
        if (fd == 0) begin
            fail($sformatf("cannot open %s/stim.txt", case_dir));
            return;
        end
        while ($fgets(line, fd) > 0)
            if ($sscanf(line, "%d %d %h", valid, mark, data) == 3)
                stim.push_back({valid[0], mark[0], data});
        $fclose(fd);
        if (stim.size() == 0)
            fail($sformatf("%s/stim.txt holds no cycle", case_dir));
    endtask

    task automatic load_beats(input int kind, input string file, input string count_key);
        int    fd;
        string line;
        int    last;
        logic [63:0] data;

        expected[kind].delete();
        expected_records[kind] = 0;
        fd = $fopen({case_dir, "/", file}, "r");
        if (fd == 0) begin
            fail($sformatf("cannot open %s/%s", case_dir, file));
            return;
        end
        while ($fgets(line, fd) > 0)
            if ($sscanf(line, "%d %h", last, data) == 2) begin
                expected[kind].push_back({last[0], data});
                if (last[0])
                    expected_records[kind]++;
            end
        $fclose(fd);
        if (expected[kind].size() != meta_value(count_key))
            fail($sformatf("%s holds %0d beats, meta.txt gives %0d", file,
                           expected[kind].size(), meta_value(count_key)));
    endtask

    task automatic load_ring();
        int    fd;
        string line;
        int    width;
        logic [127:0] value;

        ring_width.delete();
        ring_value.delete();
        fd = $fopen({case_dir, "/ring.txt"}, "r");
        if (fd == 0) begin
            fail($sformatf("cannot open %s/ring.txt", case_dir));
            return;
        end
        while ($fgets(line, fd) > 0)
            if ($sscanf(line, "%d %h", width, value) == 2) begin
                ring_width.push_back(width);
                ring_value.push_back(value);
            end
        $fclose(fd);
        if (ring_width.size() == 0)
            fail($sformatf("%s/ring.txt holds no operation", case_dir));
    endtask

    // The events file is optional, so a missing one is not an error.
    task automatic load_events();
        int    fd;
        string line;
        int    at;
        int    width;
        logic [127:0] value;

        event_line.delete();
        event_width.delete();
        event_value.delete();
        fd = $fopen({case_dir, "/events.txt"}, "r");
        if (fd == 0)
            return;
        while ($fgets(line, fd) > 0)
            if ($sscanf(line, "%d %d %h", at, width, value) == 3) begin
                event_line.push_back(at);
                event_width.push_back(width);
                event_value.push_back(value);
            end
        $fclose(fd);
    endtask

    task automatic load_case();
        if (case_name == "") begin
            fail("no case given (+case=NAME)");
            return;
        end
        case_dir = {cases_dir, "/", case_name};
        meta.delete();
        load_meta();
        load_ring();
        load_stim();
        load_events();
        load_beats(KIND_SNAP, "snap.txt", "snap_beats");
        load_beats(KIND_PATH, "path.txt", "path_beats");
        load_beats(KIND_DOP, "dop.txt", "dop_beats");
        load_path_choices();
        if (meta.exists("events") && meta["events"] != event_line.size())
            fail($sformatf("events.txt holds %0d writes, meta.txt gives %0d",
                           event_line.size(), meta["events"]));
        if (event_line.size() != 0 && $rtoi(ring_ns + 0.5) != meta_value("event_ring_ns"))
            fail($sformatf("the ring writes of %s are timed for ring_clk at %0d ns (+ring_ns)",
                           case_name, meta_value("event_ring_ns")));

        ext_cut_snapshot = meta_value("ext_cut_snapshot");

        // snapshot number of every expected snapshot record, and cut flags
        snap_period.delete();
        cut_expected = 1'b0;
        for (int i = 0; i < expected[KIND_SNAP].size(); i++)
            if (expected[KIND_SNAP][i][64]) begin
                snap_period.push_back(int'(expected[KIND_SNAP][i][31:16]));
                if (expected[KIND_SNAP][i][15])
                    cut_expected = 1'b1;
            end
        for (int i = 0; i < expected[KIND_PATH].size(); i++)
            if (expected[KIND_PATH][i][14] || expected[KIND_PATH][i][13])
                cut_expected = 1'b1;
        for (int i = 0; i < expected[KIND_DOP].size(); i++)
            if (expected[KIND_DOP][i][62])
                cut_expected = 1'b1;

        $display("case %s: L %0d, %0d ring writes, %0d cycles, %0d/%0d/%0d beats, %0d events",
                 case_name, meta_value("code_len"), ring_width.size(), stim.size(),
                 expected[KIND_SNAP].size(), expected[KIND_PATH].size(),
                 expected[KIND_DOP].size(), event_line.size());
    endtask

    // ========================================================================
    // Record checker
    // ========================================================================

    int  check_mode = CHECK_OFF;
    bit  overload = 1'b0;
    int  position [3];
    int  record_start [3];
    int  record_count [3];
    int  accepted [3];
    int  extra [3];
    int  cuts [3];
    int  whole_after_overload [3];
    int  mismatches [3];

    // state of a path record that an early end of extraction may cut
    bit  path_cut;
    bit  path_short;
    bit  ext_cut_seen;

    // path record that a stall beyond the allowance leaves waiting
    int  waiting_path = -1;
    bit  waiting_path_cut;

    // path record that must end whole although the stall cuts others
    int  whole_path = -1;
    bit  whole_path_seen;

    // observed records, for runs without model data
    int  observed_beats [3];
    int  observed_records [3];
    int  observed_first_length;
    logic [63:0] observed_first_last;
    int  observed_first_cycle;
    int  observed_first_kind;

    // figures
    int  accept_cycles [$];
    int  latency_min;
    int  latency_max;
    int  latency_count;
    int  status_latency_min;
    int  status_latency_max;

    task automatic reset_checker(input int mode);
        check_mode = mode;
        overload = 1'b0;
        for (int k = 0; k < 3; k++) begin
            position[k] = 0;
            record_start[k] = 0;
            record_count[k] = 0;
            accepted[k] = 0;
            extra[k] = 0;
            cuts[k] = 0;
            whole_after_overload[k] = 0;
            mismatches[k] = 0;
            observed_beats[k] = 0;
            observed_records[k] = 0;
        end
        observed_first_length = 0;
        observed_first_last = '0;
        observed_first_cycle = -1;
        observed_first_kind = -1;
        path_cut = 1'b0;
        path_short = 1'b0;
        ext_cut_seen = 1'b0;
        waiting_path_cut = 1'b0;
        whole_path_seen = 1'b0;
        accept_cycles.delete();
        latency_min = 1 << 30;
        latency_max = -(1 << 30);
        latency_count = 0;
        status_latency_min = 1 << 30;
        status_latency_max = -(1 << 30);
    endtask

    function automatic bit cut_flag(input int kind, input logic [63:0] data);
        case (kind)
            KIND_SNAP: return data[15];
            KIND_PATH: return data[13];
            default:   return data[62];
        endcase
    endfunction

    // The cut beat of a path record keeps the record's ext_cut. That of the
    // ext_cut snapshot follows the record's own first beat, and may carry
    // either value when it is that first beat.
    function automatic bit path_cut_ext_ok(input int record, input int in_record, input logic got,
                                           input logic model_ext_cut);
        if (record == ext_cut_snapshot)
            return in_record == 0 || got === path_cut;
        return got === model_ext_cut;
    endfunction

    function automatic string path_cut_ext_name(input int record, input int in_record, input logic model_ext_cut);
        if (record == ext_cut_snapshot)
            return in_record == 0 ? "0 or 1" : $sformatf("%0d", path_cut);
        return $sformatf("%0d", model_ext_cut);
    endfunction

    function automatic int next_record(input int kind, input int from);
        int index = from;
        while (index < expected[kind].size() && !expected[kind][index][64])
            index++;
        return index + 1;
    endfunction

    task automatic note_latency(input int beat, input int first_cycle);
        int length;
        int chip;
        int sample;
        int latency;

        length = meta_value("code_len");
        chip = 2 * beat + 1;
        if (chip > length - 1)
            chip = length - 1;
        if (record_count[KIND_SNAP] >= snap_period.size())
            return;
        sample = snap_period[record_count[KIND_SNAP]] * length + chip;
        if (sample >= sample_cycle.size())
            return;
        latency = first_cycle - sample_cycle[sample];
        if (beat < meta_value("snapshot_beats") - 1) begin
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            latency_count++;
        end else begin
            if (latency < status_latency_min) status_latency_min = latency;
            if (latency > status_latency_max) status_latency_max = latency;
        end
    endtask

    task automatic compare_beat(input int kind, input logic last, input logic [63:0] data,
                                input int first_cycle);
        logic [64:0] beat;
        int          index;
        int          in_record;

        if (kind > KIND_DOP) begin
            fail($sformatf("beat of kind %0d at cycle %0d", kind, cycle));
            return;
        end
        accepted[kind]++;
        index = position[kind];
        if (index >= expected[kind].size()) begin
            extra[kind]++;
            return;
        end
        beat = expected[kind][index];
        in_record = index - record_start[kind];

        if (figures && kind == KIND_SNAP)
            note_latency(in_record, first_cycle);

        // The last snapshot of a longer L is extracted in the first period of
        // a shorter one, where its passes may end early. Its path record then
        // carries ext_cut on every beat, the model's first entries in order,
        // and unused entries after them.
        if (kind == KIND_PATH && record_count[kind] == ext_cut_snapshot && last === beat[64]) begin
            if (in_record == 0) begin
                path_cut = data[14];
                path_short = 1'b0;
                if (path_cut) begin
                    ext_cut_seen = 1'b1;
                    $display("path record %0d has ext_cut: its extraction ended early", record_count[kind]);
                end
            end
            if (path_cut) begin
                if (!path_short && data === (beat[63:0] | 64'h4000))
                    beat[63:0] = data;
                else if (data === ((64'(in_record) << 16) | 64'h4000)) begin
                    path_short = 1'b1;
                    beat[63:0] = data;
                end
            end
        end

        // A path record that a RESP write may meet has one outcome for each
        // pass that can see the new response first.
        if (kind == KIND_PATH && path_choice_match(record_count[kind], in_record, last, data))
            beat = {last, data};

        if (last === beat[64] && data === beat[63:0]) begin
            if (kind == KIND_PATH && record_count[kind] == path_stall_period - 1)
                second_stall(current_period());
            position[kind]++;
            if (last) begin
                if (kind == KIND_PATH && record_count[kind] == path_stall_period - 1)
                    path_list_period = current_period();
                if (kind == KIND_PATH && record_count[kind] == whole_path)
                    whole_path_seen = 1'b1;
                record_count[kind]++;
                record_start[kind] = position[kind];
                if (overload)
                    whole_after_overload[kind]++;
            end
            return;
        end

        // A record cut at its deadline ends early with its cut flag set. Where
        // the run names the one snapshot record that a stall must cut, that
        // record is cut after exactly the given number of beats and no other.
        if ((overload || (kind == KIND_SNAP && record_count[kind] == snapshot_cut && in_record == snapshot_cut_beats))
                && last === 1'b1 && cut_flag(kind, data)) begin
            logic [64:0] closing;
            closing = expected[kind][next_record(kind, index) - 1];
            if (kind == KIND_SNAP && record_count[kind] == snapshot_cut)
                snapshot_cut_seen = 1'b1;
            case (kind)
                KIND_SNAP: begin
                    if (data[31:0] !== (closing[31:0] | 32'h8000))
                        fail($sformatf("cut snapshot record %0d: status %h, expected %h with cut",
                                       record_count[kind], data[31:0], closing[31:0]));
                    if (data[63:32] !== '0)
                        fail($sformatf("cut snapshot record %0d: beat %h, expected 0 in bits [63:32]",
                                       record_count[kind], data));
                end
                KIND_PATH: begin
                    if (data[21:16] !== in_record[5:0])
                        fail($sformatf("cut path record %0d: path number %0d at beat %0d",
                                       record_count[kind], data[21:16], in_record));
                    if (data[63:22] !== '0 || data[15] !== 1'b0 || data[12:0] !== '0
                            || !path_cut_ext_ok(record_count[kind], in_record, data[14], closing[14]))
                        fail($sformatf("cut path record %0d: beat %h, expected only the path number, cut and ext_cut %s",
                                       record_count[kind], data, path_cut_ext_name(record_count[kind], in_record,
                                                                                   closing[14])));
                    if (record_count[kind] == waiting_path && in_record == 0)
                        waiting_path_cut = 1'b1;
                    if (record_count[kind] == whole_path)
                        fail($sformatf("path record %0d cut after %0d beats, but the next extraction must wait for it",
                                       record_count[kind], in_record));
                end
                default: begin
                    if (data[63] !== closing[63] || data[61:48] !== closing[61:48])
                        fail($sformatf("cut Doppler record %0d: tag %h, expected %h",
                                       record_count[kind], data[63:48], closing[63:48]));
                    if (data[47:0] !== beat[47:0])
                        fail($sformatf("cut Doppler record %0d after %0d beats: beat %h, expected window bin %0d %h",
                                       record_count[kind], in_record, data, in_record, beat[47:0]));
                end
            endcase
            note_cut(kind, record_count[kind], in_record);
            cuts[kind]++;
            record_count[kind]++;
            position[kind] = next_record(kind, index);
            record_start[kind] = position[kind];
            return;
        end

        mismatches[kind]++;
        fail($sformatf("%s beat %0d (record %0d, beat %0d) at cycle %0d: expected %0d %h, got %0d %h",
                       kind_name(kind), index, record_count[kind], in_record, cycle,
                       beat[64], beat[63:0], last, data));
        position[kind]++;
        if (beat[64]) begin
            record_count[kind]++;
            record_start[kind] = position[kind];
        end
    endtask

    task automatic observe_beat(input int kind, input logic last, input logic [63:0] data);
        if (kind > KIND_DOP) begin
            fail($sformatf("beat of kind %0d at cycle %0d", kind, cycle));
            return;
        end
        accepted[kind]++;
        observed_beats[kind]++;
        if (last) begin
            if (kind == KIND_SNAP && observed_records[kind] == 0) begin
                observed_first_length = observed_beats[kind];
                observed_first_last = data;
                observed_first_cycle = cycle;
            end
            observed_records[kind]++;
            observed_beats[kind] = 0;
        end
    endtask

    task automatic check_counts();
        for (int k = 0; k < 3; k++)
            if (position[k] < expected[k].size())
                fail($sformatf("%s: %0d of %0d expected beats received",
                               kind_name(k), position[k], expected[k].size()));
        $display("mismatched beats: snapshot %0d, path %0d, Doppler %0d",
                 mismatches[KIND_SNAP], mismatches[KIND_PATH], mismatches[KIND_DOP]);
        $display("records: snapshot %0d/%0d, path %0d/%0d, Doppler %0d/%0d beats, %0d beyond the case",
                 position[KIND_SNAP], expected[KIND_SNAP].size(),
                 position[KIND_PATH], expected[KIND_PATH].size(),
                 position[KIND_DOP], expected[KIND_DOP].size(),
                 extra[KIND_SNAP] + extra[KIND_PATH] + extra[KIND_DOP]);
    endtask

    // ========================================================================
    // Cycle engine
    // ========================================================================
    // Inputs are driven and outputs sampled at the falling edge of clk, away
    // from the active edge, so that netlists without delays see no race.

    int  cycle = 0;
    int  stim_mode = STIM_IDLE;
    int  stim_line = 0;
    int  stim_end = 0;
    int  synth_len = SWEEP_LEN;
    int  synth_index = 0;
    int  synth_start_cycle = 0;
    int  synth_lead = 0;
    bit  synth_early = 1'b0;
    int  ready_mode = READY_HIGH;
    bit  ready_hold = 1'b0;
    int  stall_left = 0;
    int  next_event = 0;
    bit  aligned = 1'b0;
    int  sample_cycle [$];
    int  long_stall_period = -1;
    int  allowance_period = -1;
    int  path_stall_period = -1;
    int  path_stall_chip = 0;
    int  path_stall_cycles = 0;
    int  path_list_period = -1;
    bit  path_stall_cuts = 1'b0;
    int  random_stall_last = -1;
    int  second_stall_beats = -1;
    int  second_stall_cycles = 0;
    int  second_stall_taken = 0;
    int  second_stall_last = -1;
    int  stall_cycles_arg = -1;
    int  stall_chip_arg = -1;
    int  stall_period_arg = -1;
    int  snapshot_cut = -1;
    int  snapshot_cut_beats = -1;
    bit  snapshot_cut_seen = 1'b0;
    int  hold_beat = -1;
    int  hold_cycles = 0;
    int  hold_seen = 0;
    bit  hold_counted = 1'b0;
    bit  hold_done = 1'b0;

    bit  beat_waiting = 1'b0;
    int  beat_first_cycle = 0;

    int  event_queue_width [$];
    logic [127:0] event_queue_value [$];
    event ring_event_start;

    function automatic int current_period();
        if (!aligned)
            return -1;
        return sample_cycle.size() / meta_value("code_len");
    endfunction

    function automatic int current_chip();
        if (!aligned)
            return -1;
        return sample_cycle.size() % meta_value("code_len");
    endfunction

    // rec_ready for the cycle: short random stretches in most periods, a stall
    // at the end of extraction in the first unloading period, which has the
    // least room, a long stall two periods later, and two whole periods late
    // in the case
    function automatic logic stall_ready(input bit path_shown, input logic [63:0] shown);
        int period;
        int chip;

        period = current_period();
        chip = current_chip();
        if (ready_hold)
            return 1'b0;
        if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
        end

        // A case may hold the port once its stall has ended, from the first
        // cycle in which it shows a given path beat. That beat and the one
        // chosen behind it fill the output stage, so the path list keeps the
        // rest of its record.
        if (path_shown && hold_beat > 0 && !hold_done && random_stall_last == path_stall_period
                && !hold_counted) begin
            hold_counted = 1'b1;
            hold_seen++;
            if (hold_seen == hold_beat) begin
                hold_done = 1'b1;
                stall_left = hold_cycles - 1;
                $display("hold of %0d cycles from cycle %0d, at path beat %0d after the stall",
                         hold_cycles, cycle, hold_beat);
                if (shown !== 64'h2000)
                    fail($sformatf("the held path beat %h is not the beat of a replaced list", shown));
                return 1'b0;
            end
        end
        if (period < 0)
            return 1'b1;
        if (period == long_stall_period && chip == meta_value("code_len") / 2 && !overload) begin
            overload = 1'b1;
            stall_left = 2 * meta_value("code_len") - 1;
            $display("stall of %0d cycles from cycle %0d, period %0d", stall_left + 1, cycle, period);
            return 1'b0;
        end
        if (period == allowance_period && chip == 2 * meta_value("code_len") / 5 && random_stall_last != period) begin
            random_stall_last = period;
            stall_left = STALL_ALLOWANCE - 1;
            $display("stall of %0d cycles from cycle %0d, period %0d", STALL_ALLOWANCE, cycle, period);
            return 1'b0;
        end
        if (period == path_stall_period && chip == path_stall_chip && random_stall_last != period) begin
            random_stall_last = period;
            stall_left = path_stall_cycles - 1;
            if (path_stall_cuts)
                overload = 1'b1;
            note_stall(path_stall_cycles);
            $display("stall of %0d cycles from cycle %0d, period %0d", path_stall_cycles, cycle, period);
            return 1'b0;
        end
        if (listed_stall(period, chip))
            return 1'b0;
        if ((period < path_stall_period - 1 || period > allowance_period + 1) && period < long_stall_period
                && $urandom_range(0, 99) == 0) begin
            stall_left = $urandom_range(0, 7);
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // Second stall, once the path list that the case's stall pushed into the
    // next period has sent the given number of beats there. An extractor that
    // does not wait for that list starts as its first beats go out, and its
    // writes then reach entries that the stalled list has not sent.
    function automatic void second_stall(input int period);
        if (second_stall_beats < 0 || period != path_stall_period + 1 || second_stall_last == period)
            return;
        second_stall_taken++;
        if (second_stall_taken < second_stall_beats)
            return;
        second_stall_last = period;
        stall_left = second_stall_cycles;
        $display("stall of %0d cycles from cycle %0d, period %0d, after %0d beats of path list %0d",
                 second_stall_cycles, cycle + 1, period, second_stall_beats, path_stall_period - 1);
    endfunction

    task automatic drive_sample(input logic valid, input logic mark, input logic [15:0] data);
        smp_valid = valid;
        smp_mark = mark;
        smp_data = data;
        if (valid && rst_n) begin
            if (!aligned && mark)
                aligned = 1'b1;
            if (aligned)
                sample_cycle.push_back(cycle);
        end
    endtask

    always @(negedge clk) begin : engine
        logic        valid;
        logic        last;
        logic [1:0]  kind;
        logic [63:0] data;
        logic        ready;
        logic [17:0] line;

        cycle++;

        // outputs of the cycle
        valid = rec_valid;
        last = rec_last;
        kind = rec_kind;
        data = rec_data;
        if (valid && !beat_waiting)
            beat_first_cycle = cycle;

        // recorder
        if (ready_mode == READY_STALLS)
            ready = stall_ready(valid === 1'b1 && kind == 2'(KIND_PATH), data);
        else if (ready_mode == READY_RANDOM)
            ready = 1'($urandom_range(0, 1));
        else
            ready = !ready_hold;
        rec_ready = ready;

        if (check_mode == CHECK_OBSERVE && valid === 1'b1 && observed_first_kind < 0)
            observed_first_kind = int'(kind);

        if (valid === 1'b1 && ready && rst_n) begin
            hold_counted = 1'b0;
            accept_cycles.push_back(cycle);
            if (check_mode == CHECK_COMPARE)
                compare_beat(int'(kind), last, data, beat_first_cycle);
            else if (check_mode == CHECK_OBSERVE)
                observe_beat(int'(kind), last, data);
        end
        beat_waiting = (valid === 1'b1) && !ready && rst_n;

        // samples
        case (stim_mode)
            STIM_CASE: begin
                line = stim[stim_line];
                drive_sample(line[17], line[16], line[15:0]);
                while (next_event < event_line.size() && event_line[next_event] <= stim_line) begin
                    event_queue_width.push_back(event_width[next_event]);
                    event_queue_value.push_back(event_value[next_event]);
                    next_event++;
                    -> ring_event_start;
                end
                stim_line++;
                if (stim_line >= stim_end)
                    stim_mode = STIM_IDLE;
            end
            STIM_SYNTH: begin
                if (synth_index == synth_lead)
                    synth_start_cycle = cycle;
                if (synth_index < synth_lead)
                    drive_sample(synth_index == synth_lead - 1 && synth_early, synth_early, 16'($urandom));
                else
                    drive_sample(1'b1, (synth_index - synth_lead) % synth_len == 0, 16'($urandom));
                synth_index++;
            end
            default:
                drive_sample(1'b0, 1'b0, 16'h0000);
        endcase
    end

    task automatic start_case_stim(input int first, input int last_line);
        aligned = 1'b0;
        sample_cycle.delete();
        next_event = 0;
        while (next_event < event_line.size() && event_line[next_event] < first)
            next_event++;
        stim_line = first;
        stim_end = last_line;
        stim_mode = STIM_CASE;
    endtask

    task automatic clk_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // ========================================================================
    // Port rules
    // ========================================================================

    bit checks_on = 1'b0;

    property beat_held;
        @(posedge clk) disable iff (!rst_n || !checks_on)
            rec_valid && !rec_ready |=> rec_valid && $stable(rec_data) && $stable(rec_kind) && $stable(rec_last);
    endproperty

    a_beat_held: assert property (beat_held)
        else fail("rec_valid beat changed before rec_ready took it");

    a_valid_in_reset: assert property (@(posedge clk) checks_on && !rst_n |-> !rec_valid)
        else fail("rec_valid high while rst_n is low");

    a_kind_legal: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                                   rec_valid |-> rec_kind != 2'd3 && !$isunknown({rec_kind, rec_last, rec_data}))
        else fail("rec_valid beat with kind 3 or unknown bits");

    a_ring_out_in_reset: assert property (@(posedge ring_clk) checks_on && !ring_rst_n |-> !ring_out)
        else fail("ring_out high while ring_rst_n is low");

    a_ring_out_known: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !checks_on)
                                       !$isunknown(ring_out))
        else fail("ring_out unknown");

    // The reset rules are also checked between the edges, once the reset has
    // been low at an edge, so that a reset that falls at this instant is no race.
    bit rst_low_at_edge = 1'b0;
    bit ring_rst_low_at_edge = 1'b0;

    always @(posedge clk)
        rst_low_at_edge <= !rst_n;

    always @(posedge ring_clk)
        ring_rst_low_at_edge <= !ring_rst_n;

    always @(negedge clk)
        if (checks_on && rst_low_at_edge && !rst_n && rec_valid !== 1'b0)
            fail("rec_valid not low while rst_n is low");

    always @(negedge ring_clk)
        if (checks_on && ring_rst_low_at_edge && !ring_rst_n && ring_out !== 1'b0)
            fail("ring_out not low while ring_rst_n is low");

    // ========================================================================
    // Configuration ring
    // ========================================================================

    int           ring_select = RING_RESET_SELECT;
    logic [127:0] ring_shadow [16];

    function automatic int segment_bits(input int select);
        case (select)
            SEL_CTRL:   return 64;
            SEL_RESP:   return 90;
            SEL_CODE:   return 26;
            SEL_STATUS: return 64;
            default:    return 1;
        endcase
    endfunction

    task automatic ring_forget();
        ring_select = RING_RESET_SELECT;
    endtask

    int reset_len = 1023;

    // rst_n returns the settings on the clk side to their reset values.
    task automatic settings_reset();
        ring_shadow[SEL_CTRL] = 128'({CTRL_RESET_HIGH, 10'(reset_len)});
        ring_shadow[SEL_RESP] = 128'd256 << 40;
    endtask

    task automatic ring_shift_in(input int count, input logic [127:0] value, output logic [127:0] seen);
        seen = '0;
        for (int i = 0; i < count; i++) begin
            @(negedge ring_clk);
            seen[i] = ring_out;
            ring_shift = 1'b1;
            ring_in = value[i];
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_in = 1'b0;
    endtask

    task automatic ring_pulse_update();
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
    endtask

    task automatic ring_note_write(input int width, input logic [127:0] value);
        int           data_bits;
        logic [127:0] data;

        data_bits = width - 4;
        if (data_bits != segment_bits(ring_select))
            fail($sformatf("ring write of %0d bits while segment %0d (%0d bits) is selected",
                           width, ring_select, segment_bits(ring_select)));
        data = value & ((128'd1 << data_bits) - 128'd1);
        if (ring_select == SEL_CTRL)
            data[14] = 1'b0;
        if (ring_select != SEL_STATUS)
            ring_shadow[ring_select] = data;
        ring_select = int'(value[data_bits +: 4]);
    endtask

    // Update times of the last CTRL write with load = 1 and of the last write
    realtime load_update_ns = -1.0e9;
    realtime last_update_ns = 0.0;

    // One write: shift, update, then a fixed wait that covers the handshake.
    // A CODE write waits on the clk side until a running load ends, and the
    // handshake stays busy meanwhile, so the wait then lasts past the load.
    task automatic ring_write(input int width, input logic [127:0] value, output logic [127:0] seen);
        realtime busy_until;

        ring_shift_in(width, value, seen);
        ring_pulse_update();
        last_update_ns = $realtime;
        busy_until = 0.0;
        if (ring_select == SEL_CTRL && width == 68 && value[14])
            load_update_ns = $realtime;
        if (ring_select == SEL_CODE)
            busy_until = load_update_ns + (LOAD_CYCLES + LOAD_MARGIN) * clk_ns;
        ring_note_write(width, value);
        repeat (ring_wait) @(negedge ring_clk);
        if ($realtime < busy_until) begin
            #(busy_until - $realtime);
            repeat (ring_wait) @(negedge ring_clk);
        end
    endtask

    // Select another segment and leave the current one as it was written.
    function automatic logic [127:0] reselect(input int select);
        int bits = segment_bits(ring_select);
        return ring_shadow[ring_select] | (128'(select) << bits);
    endfunction

    realtime capture_update_ns = 0.0;

    task automatic read_status(output logic [63:0] status);
        logic [127:0] seen;

        ring_write(segment_bits(ring_select) + 4, reselect(SEL_STATUS), seen);
        capture_update_ns = last_update_ns;
        ring_write(68, 128'(SEL_CTRL) << 64, seen);
        status = seen[63:0];
    endtask

    task automatic print_status(input string label, input logic [63:0] status);
        $display("STATUS %s: %h (rst seen %0d/%0d, lost %0d, mark_err %0d, cut %0d, aligned %0d, pass_max %0d, paths %0d)",
                 label, status, status[ST_CLK_RST_SEEN], status[ST_RING_RST_SEEN],
                 status[ST_UPDATE_LOST], status[ST_MARK_ERR], status[ST_CUT],
                 status[ST_ALIGNED], status[17:12], status[59:54]);
    endtask

    task automatic expect_bit(input logic [63:0] status, input int bit_index, input logic value,
                              input string label);
        if (status[bit_index] !== value)
            fail($sformatf("STATUS %s: bit %0d is %b, expected %b", label, bit_index,
                           status[bit_index], value));
    endtask

    initial begin : event_agent
        logic [127:0] seen;
        forever begin
            @(ring_event_start);
            while (event_queue_width.size() != 0) begin
                $display("ring write of %0d bits at stimulus line %0d, cycle %0d",
                         event_queue_width[0], stim_line, cycle);
                ring_write(event_queue_width[0], event_queue_value[0], seen);
                void'(event_queue_width.pop_front());
                void'(event_queue_value.pop_front());
            end
        end
    end

    // ========================================================================
    // Listed stalls, Doppler cuts and STATUS reads in traffic
    // ========================================================================

    // The writer ends a period 12 cycles after its last chip is at the port,
    // and a record's deadline is counted 3 cycles later still, so that a
    // deadline taken a little late is no failure.
    localparam int DEADLINE_MARGIN = 15;

    // A cut may be counted in STATUS up to this many cycles after its beat is
    // taken, and a capture lands within two ring_clk periods and the
    // synchronizer after its update.
    localparam int CUT_COUNT_LAG = 8;

    int      stall_from [$];
    int      stall_to [$];
    realtime stall_from_ns [$];

    int      listed_period [$];
    int      listed_chip [$];
    int      listed_cycles [$];
    int      listed_next = 0;

    int      doppler_cut_beats [int];
    realtime cut_from_ns [$];
    realtime cut_to_ns [$];
    string   cut_name [$];

    bit      status_polls_on = 1'b0;
    bit      poll_stop = 1'b0;
    bit      poll_busy = 1'b0;
    int      poll_min;
    int      poll_max;
    realtime poll_update_ns [$];
    logic    poll_cut [$];

    // rec_ready is low from this cycle for the given number of cycles
    function automatic void note_stall(input int cycles);
        stall_from.push_back(cycle);
        stall_to.push_back(cycle + cycles);
        stall_from_ns.push_back($realtime);
    endfunction

    function automatic bit listed_stall(input int period, input int chip);
        if (listed_next >= listed_period.size() || period != listed_period[listed_next]
                || chip != listed_chip[listed_next])
            return 1'b0;
        stall_left = listed_cycles[listed_next] - 1;
        if (path_stall_cuts)
            overload = 1'b1;
        note_stall(listed_cycles[listed_next]);
        $display("stall of %0d cycles from cycle %0d, period %0d, chip %0d (stalls.txt)",
                 listed_cycles[listed_next], cycle, period, chip);
        listed_next++;
        return 1'b1;
    endfunction

    // A cut is counted between the start of the stall that caused it and a
    // little after its beat is taken.
    function automatic void note_cut(input int kind, input int record, input int in_record);
        realtime from_ns = 0.0;

        foreach (stall_from_ns[i])
            if (stall_from_ns[i] <= $realtime)
                from_ns = stall_from_ns[i];
        cut_from_ns.push_back(from_ns);
        cut_to_ns.push_back($realtime + CUT_COUNT_LAG * clk_ns);
        cut_name.push_back($sformatf("%s record %0d, cut after %0d beats", kind_name(kind), record, in_record));
        if (kind == KIND_DOP)
            doppler_cut_beats[record] = in_record;
    endfunction

    task automatic load_listed_stalls();
        int    fd;
        string line;
        int    period;
        int    chip;
        int    cycles;

        fd = $fopen({case_dir, "/stalls.txt"}, "r");
        if (fd == 0) begin
            fail($sformatf("cannot open %s/stalls.txt", case_dir));
            return;
        end
        while ($fgets(line, fd) > 0)
            if ($sscanf(line, "%d %d %d", period, chip, cycles) == 3) begin
                listed_period.push_back(period);
                listed_chip.push_back(chip);
                listed_cycles.push_back(cycles);
            end
        $fclose(fd);
        if (listed_period.size() != meta_value("stall_list"))
            fail($sformatf("stalls.txt holds %0d stalls, meta.txt gives %0d", listed_period.size(),
                           meta_value("stall_list")));
    endtask

    // A Doppler record whose whole unloading period lies within one stall has
    // sent no beat by its deadline, so it must come as one cut beat. The
    // record of bank k of set m is unloaded in period 16m + 8 + k.
    task automatic check_doppler_cuts();
        int length;
        int period;
        int first;
        int deadline;

        if (listed_next != listed_period.size())
            fail($sformatf("stall %0d of stalls.txt never started", listed_next));
        if (meta.exists("code_len_after"))
            return;
        length = meta_value("code_len");
        for (int record = 0; record < expected_records[KIND_DOP]; record++) begin
            period = 16 * (record / 8) + 8 + record % 8;
            if ((period + 1) * length >= sample_cycle.size())
                break;
            first = sample_cycle[period * length];
            deadline = sample_cycle[(period + 1) * length] + DEADLINE_MARGIN;
            foreach (stall_from[i])
                if (stall_from[i] <= first && stall_to[i] > deadline) begin
                    if (!doppler_cut_beats.exists(record))
                        fail($sformatf("Doppler record %0d was not cut, but its unloading period %0d lies within the stall from cycle %0d to %0d",
                                       record, period, stall_from[i], stall_to[i] - 1));
                    else if (doppler_cut_beats[record] != 0)
                        fail($sformatf("Doppler record %0d was cut after %0d beats, but its unloading period %0d lies within the stall from cycle %0d to %0d",
                                       record, doppler_cut_beats[record], period, stall_from[i], stall_to[i] - 1));
                    else
                        $display("Doppler record %0d, unloaded in period %0d within the stall, comes as one cut beat",
                                 record, period);
                end
        end
    endtask

    task automatic start_case_extras();
        logic [127:0] seen;

        if (meta.exists("stall_list"))
            load_listed_stalls();
        if (!meta.exists("status_poll_min"))
            return;
        if (event_line.size() != 0)
            fail("a case with ring writes in the run cannot read STATUS in traffic");
        poll_min = meta_value("status_poll_min");
        poll_max = meta_value("status_poll_max");
        status_polls_on = 1'b1;

        // BYPASS stays selected between the reads, so that no read writes CTRL.
        ring_write(segment_bits(ring_select) + 4, reselect(SEL_BYPASS), seen);
        fork
            status_poller();
        join_none
    endtask

    task automatic status_poller();
        logic [127:0] seen;
        logic [63:0]  status;
        realtime      update_ns;

        forever begin
            repeat ($urandom_range(poll_min, poll_max)) @(negedge ring_clk);
            poll_busy = 1'b1;
            if (poll_stop) begin
                poll_busy = 1'b0;
                break;
            end
            ring_write(segment_bits(ring_select) + 4, reselect(SEL_STATUS), seen);
            update_ns = last_update_ns;
            ring_write(segment_bits(SEL_STATUS) + 4, 128'(SEL_BYPASS) << segment_bits(SEL_STATUS), seen);
            status = seen[63:0];
            poll_update_ns.push_back(update_ns);
            poll_cut.push_back(status[ST_CUT]);
            expect_bit(status, ST_UPDATE_LOST, 1'b0, $sformatf("read at %0.1f ns", update_ns));
            if (status[ST_CUT] !== 1'b0)
                $display("STATUS read at %0.1f ns: cut %b", update_ns, status[ST_CUT]);
            poll_busy = 1'b0;
        end
    endtask

    task automatic status_poll_stop();
        poll_stop = 1'b1;
        wait (!poll_busy);
    endtask

    // Each cut must show in a STATUS read whose capture can follow it and
    // whose previous capture can precede it. The closing read is the last.
    task automatic check_status_polls(input logic [63:0] closing);
        realtime span;
        realtime previous;
        bit      shown;
        int      candidates;

        poll_update_ns.push_back(capture_update_ns);
        poll_cut.push_back(closing[ST_CUT]);
        span = 2.0 * ring_ns + CUT_COUNT_LAG * clk_ns;
        $display("STATUS read %0d times in traffic and once at the end, %0d cuts",
                 poll_update_ns.size() - 1, cut_from_ns.size());
        if (cut_from_ns.size() == 0)
            fail("no record was cut, so the reads of STATUS in traffic test nothing");
        foreach (cut_from_ns[i]) begin
            shown = 1'b0;
            candidates = 0;
            foreach (poll_update_ns[r]) begin
                previous = r == 0 ? -1.0e12 : poll_update_ns[r - 1];
                if (cut_to_ns[i] > previous && cut_from_ns[i] <= poll_update_ns[r] + span) begin
                    candidates++;
                    if (poll_cut[r] === 1'b1)
                        shown = 1'b1;
                end
            end
            if (!shown)
                fail($sformatf("%s between %0.1f and %0.1f ns, but no STATUS read that can follow it shows cut (%0d reads)",
                               cut_name[i], cut_from_ns[i], cut_to_ns[i], candidates));
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic reset_both(input real length_ns);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring_forget();
        settings_reset();
        repeat (8) @(negedge ring_clk);
        clk_cycles(8);
    endtask

    task automatic pulse_rst(input real length_ns);
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        settings_reset();
    endtask

    // ========================================================================
    // Sequences
    // ========================================================================

    task automatic configure(input string label);
        logic [127:0] seen;
        logic [63:0]  status;
        real          since_load;

        foreach (ring_width[i])
            ring_write(ring_width[i], ring_value[i], seen);
        read_status(status);
        print_status(label, status);
        expect_bit(status, ST_UPDATE_LOST, 1'b0, label);
        expect_bit(status, ST_ALIGNED, 1'b0, label);

        // load_busy is 1 during the 256 reads of the load, and 0 after them
        since_load = (capture_update_ns - load_update_ns) / clk_ns;
        if (since_load < LOAD_CYCLES - LOAD_MARGIN)
            expect_bit(status, ST_LOAD_BUSY, 1'b1, $sformatf("%s, %0.0f cycles after the load", label, since_load));
        else if (since_load > LOAD_CYCLES + LOAD_MARGIN)
            expect_bit(status, ST_LOAD_BUSY, 1'b0, $sformatf("%s, %0.0f cycles after the load", label, since_load));
        clk_cycles(meta_value("settle_cycles"));
    endtask

    task automatic wait_stim();
        wait (stim_mode == STIM_IDLE);
        clk_cycles(200);
    endtask

    task automatic closing_status(input string label, output logic [63:0] status);
        status_poll_stop();
        read_status(status);
        print_status(label, status);
        expect_bit(status, ST_UPDATE_LOST, 1'b0, label);
        expect_bit(status, ST_ALIGNED, 1'b1, label);
        expect_bit(status, ST_LOAD_BUSY, 1'b0, label);
        expect_bit(status, ST_CLK_RST_SEEN, 1'b0, label);
        expect_bit(status, ST_RING_RST_SEEN, 1'b0, label);
        if (position[KIND_SNAP] > 0)
            expect_bit(status, ST_MARK_ERR, expected[KIND_SNAP][position[KIND_SNAP] - 1][14], label);
        if (status_polls_on)
            check_status_polls(status);
        else
            expect_bit(status, ST_CUT, cut_expected || overload || ext_cut_seen || snapshot_cut_seen, label);
    endtask

    // ------------------------------------------------------------------------
    // Figures of the workload
    // ------------------------------------------------------------------------

    task automatic report_figures(input logic [63:0] status);
        int length;
        int from_cycle;
        int best;
        int head;

        length = meta_value("code_len");

        // busiest window of 1,023 cycles from the first unloading period on
        if (sample_cycle.size() <= 8 * length) begin
            fail("the case ends before the first unloading period");
            from_cycle = 1 << 30;
        end else
            from_cycle = sample_cycle[8 * length];
        best = 0;
        head = 0;
        foreach (accept_cycles[i]) begin
            if (accept_cycles[i] < from_cycle)
                continue;
            if (head < i)
                head = i;
            while (head + 1 < accept_cycles.size() && accept_cycles[head + 1] < accept_cycles[i] + 1023)
                head++;
            if (head - i + 1 > best)
                best = head - i + 1;
        end
        $display("FIGURE beats_per_1023_cycles %0d", best);
        if (best < 800)
            fail($sformatf("%0d beats in the busiest 1,023 cycles, fewer than 800", best));

        // bin latency
        if (latency_count == 0)
            fail("no snapshot beat measured for the bin latency");
        else begin
            $display("bin latency from smp_data to rec_data: %0d cycles over %0d beats (status beat %0d)",
                     latency_max, latency_count, status_latency_max);
            if (latency_min != latency_max)
                fail($sformatf("bin latency varies from %0d to %0d cycles", latency_min, latency_max));
            if (READER_LATENCY < 0)
                fail("reader latency is not set, so bin_latency_cycles cannot be given");
            else begin
                $display("FIGURE bin_latency_cycles %0d", latency_max - READER_LATENCY);
                if (latency_max - READER_LATENCY != BIN_LATENCY)
                    fail($sformatf("bin latency is %0d cycles, %0d expected", latency_max - READER_LATENCY,
                                   BIN_LATENCY));
            end
        end

        $display("FIGURE pass_cycles %0d", status[17:12]);
        if (status[17:12] == 0)
            fail("STATUS pass_max is 0 after a run with paths");
    endtask

    // ------------------------------------------------------------------------
    // Plain case against the model
    // ------------------------------------------------------------------------

    task automatic run_compare();
        logic [63:0] status;
        bit          stalled;

        // A case may give one stall, and then every record must still come
        // whole. A stall beyond the allowance lets records cut at their
        // deadlines from its start on, as in the stall run.
        stalled = meta.exists("stall_period");
        if (stalled) begin
            path_stall_period = meta_value("stall_period");
            path_stall_chip = meta_value("stall_chip");
            path_stall_cycles = meta_value("stall_cycles");
            if (stall_cycles_arg >= 0)
                path_stall_cycles = stall_cycles_arg;
            if (stall_chip_arg >= 0)
                path_stall_chip = stall_chip_arg;
            if (stall_period_arg >= 0)
                path_stall_period = stall_period_arg;
            path_stall_cuts = meta.exists("stall_cuts");
            if (meta.exists("waiting_path_list"))
                waiting_path = meta_value("waiting_path_list");
            if (meta.exists("whole_path_list"))
                whole_path = meta_value("whole_path_list");
            if (meta.exists("hold_path_beat")) begin
                hold_beat = meta_value("hold_path_beat");
                hold_cycles = meta_value("hold_cycles");
            end
        end
        if (!stalled && (stall_cycles_arg >= 0 || stall_chip_arg >= 0 || stall_period_arg >= 0))
            fail($sformatf("case %s has no stall for +stall_cycles, +stall_chip or +stall_period", case_name));
        if ((snapshot_cut >= 0) != (snapshot_cut_beats >= 0))
            fail("+snapshot_cut and +snapshot_cut_beats must be given together");
        configure("after configuration");
        reset_checker(CHECK_COMPARE);
        if (stalled)
            ready_mode = READY_STALLS;
        start_case_extras();
        start_case_stim(0, stim.size());
        wait_stim();
        ready_mode = READY_HIGH;

        if (stalled && random_stall_last != path_stall_period)
            fail($sformatf("the stall of period %0d never started", path_stall_period));
        if (second_stall_beats >= 0 && (!stalled || second_stall_last != path_stall_period + 1))
            fail("the second stall (+second_stall_beats) never started");
        if (hold_beat > 0 && !hold_done)
            fail($sformatf("the hold at path beat %0d after the stall never started", hold_beat));

        // Where the case asks for it, the stall must push the path list of the
        // snapshot before into the next period.
        if (stalled && meta.exists("stall_pushes_path_list")) begin
            if (path_list_period != path_stall_period + 1)
                fail($sformatf("the path list of snapshot %0d did not end whole in period %0d",
                               path_stall_period - 1, path_stall_period + 1));
            else
                $display("path list of snapshot %0d ends whole in period %0d", path_stall_period - 1,
                         path_list_period);
        end
        check_counts();
        check_doppler_cuts();

        // cuts of a stall beyond the allowance
        if (path_stall_cuts) begin
            $display("cut records: snapshot %0d, path %0d, Doppler %0d; whole records after the stall: %0d/%0d/%0d",
                     cuts[KIND_SNAP], cuts[KIND_PATH], cuts[KIND_DOP], whole_after_overload[KIND_SNAP],
                     whole_after_overload[KIND_PATH], whole_after_overload[KIND_DOP]);
            if (whole_after_overload[KIND_SNAP] == 0 || whole_after_overload[KIND_PATH] == 0)
                fail("no whole snapshot and path record after the stall");
        end

        // the one snapshot record that the run names as cut
        if (snapshot_cut >= 0) begin
            if (!snapshot_cut_seen)
                fail($sformatf("snapshot record %0d was not cut after %0d beats", snapshot_cut, snapshot_cut_beats));
            else
                $display("snapshot record %0d cut after %0d beats", snapshot_cut, snapshot_cut_beats);
        end

        // A path list that the next extraction waits for must end whole.
        if (whole_path >= 0) begin
            if (!whole_path_seen)
                fail($sformatf("the path list of snapshot %0d did not end whole", whole_path));
            else
                $display("path list of snapshot %0d ends whole", whole_path);
        end

        // A path list that waits behind a cut one, or is replaced, passes
        // its deadline before its first beat, so it must come as one cut beat.
        if (waiting_path >= 0) begin
            if (!waiting_path_cut)
                fail($sformatf("the path list of snapshot %0d did not come as one cut beat", waiting_path));
            else
                $display("path list of snapshot %0d comes as one cut beat", waiting_path);
        end
        closing_status("at the end", status);
        if (figures)
            report_figures(status);
    endtask

    // ------------------------------------------------------------------------
    // Recorder stalls
    // ------------------------------------------------------------------------

    task automatic run_stalls();
        logic [63:0] status;

        if (meta_value("periods") < 19)
            fail("the stall run needs a case of at least 19 periods");
        path_stall_period = 8;
        path_stall_chip = 7 * meta_value("code_len") / 8;
        path_stall_cycles = STALL_AT_PATHS;
        allowance_period = 10;
        long_stall_period = 15;
        configure("after configuration");
        reset_checker(CHECK_COMPARE);
        ready_mode = READY_STALLS;
        start_case_stim(0, stim.size());
        wait_stim();
        ready_mode = READY_HIGH;
        check_counts();
        $display("cut records: snapshot %0d, path %0d, Doppler %0d; whole records after the overload: %0d/%0d/%0d",
                 cuts[KIND_SNAP], cuts[KIND_PATH], cuts[KIND_DOP], whole_after_overload[KIND_SNAP],
                 whole_after_overload[KIND_PATH], whole_after_overload[KIND_DOP]);
        if (!overload)
            fail("the long stall never started");
        if (cuts[KIND_SNAP] == 0)
            fail("a stall of two periods cut no snapshot record");
        if (whole_after_overload[KIND_SNAP] == 0 || whole_after_overload[KIND_PATH] == 0)
            fail("no whole snapshot and path record after the long stall");
        closing_status("at the end", status);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Shifts offered from the instant that ring_rst_n rises, so that the
    // first ring_clk edge after it meets a shift whatever its phase. The first
    // shift is taken at the third edge. Two 1s go ahead of the CTRL rewrite at
    // the first two edges, and the first of them would reach ring_out at the
    // last edge if taken. The update then selects STATUS, which is read.
    task automatic first_shift_probe(input string label, input logic clk_rst_seen);
        logic [127:0] seen;
        logic [127:0] probe;
        logic [63:0]  status;

        probe = (reselect(SEL_STATUS) << 2) | 128'd3;
        seen = '0;
        seen[0] = ring_out;
        ring_shift = 1'b1;
        ring_in = probe[0];
        @(posedge ring_clk);
        for (int i = 1; i < 70; i++) begin
            @(negedge ring_clk);
            seen[i] = ring_out;
            ring_in = probe[i];
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_in = 1'b0;
        if (seen[68:0] != '0)
            fail($sformatf("%s: ring held %h, a shift during ring_rst_n was taken", label, seen[68:0]));
        if (seen[69] !== 1'b0)
            fail($sformatf("%s: shift at the second ring_clk edge was taken", label));

        ring_pulse_update();
        ring_note_write(68, probe >> 2);
        repeat (ring_wait) @(negedge ring_clk);
        ring_write(68, 128'(SEL_CTRL) << 64, seen);
        status = seen[63:0];
        print_status(label, status);
        expect_bit(status, ST_RING_RST_SEEN, 1'b1, label);
        expect_bit(status, ST_CLK_RST_SEEN, clk_rst_seen, label);
        expect_bit(status, ST_UPDATE_LOST, 1'b0, label);
        expect_bit(status, ST_ALIGNED, 1'b1, label);
    endtask

    // Ring reset alone in mid-traffic, at its minimum length. Shifts and an
    // update are offered while it is low, and shifts go on from its release.
    task automatic ring_reset_in_traffic();
        realtime fall;

        @(posedge ring_clk);
        #(ring_ns / 4.0);
        fall = $realtime;
        ring_rst_n = 1'b0;
        ring_shift = 1'b1;
        ring_in = 1'b1;
        repeat (2) @(negedge ring_clk);
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
        #(fall + RESET_NS - $realtime);
        ring_rst_n = 1'b1;
        ring_forget();
        first_shift_probe("after ring_rst_n", 1'b0);
    endtask

    // Samples from the first clk cycle after rst_n rises, which must be a
    // quarter period after an edge. A marked sample goes in at the second
    // edge and must be ignored, then a code of reset_len chips with a mark
    // every period starts at the third. rec_ready is random meanwhile.
    task automatic start_sample_probe();
        stim_mode = STIM_IDLE;
        synth_len = reset_len;
        synth_lead = 2;
        synth_early = 1'b1;
        synth_index = 0;
        aligned = 1'b0;
        sample_cycle.delete();
        reset_checker(CHECK_OBSERVE);
        ready_mode = READY_RANDOM;
        stim_mode = STIM_SYNTH;
    endtask

    // A mark taken at the second edge would put a mark error into snapshot
    // 0 or move period 0 by one chip. The first beat offered must be the
    // first beat of snapshot 0.
    task automatic check_sample_probe(input string label);
        int first_end;

        wait (synth_index >= 2 * reset_len + 200);
        stim_mode = STIM_IDLE;
        synth_lead = 0;
        synth_early = 1'b0;
        ready_mode = READY_HIGH;
        first_end = observed_first_cycle - synth_start_cycle;
        if (observed_first_kind != KIND_SNAP)
            fail($sformatf("%s: the first beat offered is of kind %0d, not a snapshot beat",
                           label, observed_first_kind));
        if (observed_records[KIND_SNAP] == 0)
            fail($sformatf("%s: no snapshot record", label));
        else begin
            if (observed_first_length != reset_len / 2 + 1)
                fail($sformatf("%s: first snapshot has %0d beats, %0d for the reset code length",
                               label, observed_first_length, reset_len / 2 + 1));
            if (observed_first_last[31:16] !== 16'd0)
                fail($sformatf("%s: first snapshot is number %0d", label, observed_first_last[31:16]));
            if (observed_first_last[14] !== 1'b0)
                fail($sformatf("%s: snapshot 0 has mark_err, the sample at the second clk edge was taken", label));
            if (observed_first_last[13] !== 1'b0)
                fail($sformatf("%s: snapshot 0 is marked clean", label));
            if (first_end >= reset_len + 200)
                fail($sformatf("%s: snapshot 0 ends %0d cycles after the sample at the third clk edge, which was not taken",
                               label, first_end));
            $display("%s: snapshot 0 ends %0d cycles after its first sample", label, first_end);
        end
        reset_checker(CHECK_OFF);
    endtask

    // rst_n alone in mid-traffic, with an update offered once the ring side
    // must have seen the reset, then the sample probe.
    task automatic clk_reset_in_traffic();
        logic [127:0] seen;
        logic [127:0] write;
        logic [63:0]  status;

        write = {60'd0, 4'(SEL_CTRL), CTRL_RESET_HIGH, 10'(SWEEP_LEN)};
        ring_shift_in(68, write, seen);
        @(posedge clk);
        #(clk_ns / 4.0);
        rst_n = 1'b0;
        settings_reset();
        fork
            begin
                repeat (int'($ceil(RESET_NS / clk_ns))) @(posedge clk);
                #(clk_ns / 4.0);
                stim_mode = STIM_IDLE;
                rst_n = 1'b1;
                start_sample_probe();
            end
            begin
                repeat (3) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_pulse_update();
            end
        join
        repeat (ring_wait) @(negedge ring_clk);

        read_status(status);
        print_status("after rst_n", status);
        expect_bit(status, ST_CLK_RST_SEEN, 1'b1, "after rst_n");
        expect_bit(status, ST_RING_RST_SEEN, 1'b0, "after rst_n");
        expect_bit(status, ST_UPDATE_LOST, 1'b1, "after rst_n");
        check_sample_probe("after rst_n");
    endtask

    // Both resets together at their minimum length, released a quarter clk
    // period after a clk edge, then the shift and sample probes side by side.
    task automatic both_resets_first_access();
        @(posedge clk);
        #(clk_ns / 4.0);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        settings_reset();
        repeat (int'($ceil(RESET_NS / clk_ns))) @(posedge clk);
        #(clk_ns / 4.0);
        stim_mode = STIM_IDLE;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring_forget();
        start_sample_probe();
        fork
            first_shift_probe("first accesses after both resets", 1'b1);
            check_sample_probe("first accesses after both resets");
        join
    endtask

    // An update at the second or the third ring_clk edge after ring_rst_n
    // rises. The chain then holds its reset value, CTRL with all bits 0, so a
    // taken update sets the code length to its lower limit of 63 chips.
    task automatic ring_first_update(input int edge_number);
        pulse_rst(RESET_NS);
        clk_cycles(8);
        @(posedge ring_clk);
        #(ring_ns / 4.0);
        ring_rst_n = 1'b0;
        #(RESET_NS);
        ring_rst_n = 1'b1;
        ring_forget();
        repeat (edge_number) @(negedge ring_clk);
        ring_pulse_update();
        repeat (ring_wait + 4) @(negedge ring_clk);
        if (edge_number == 3)
            ring_shadow[SEL_CTRL] = '0;
        observe_code_length();
        if (edge_number == 3 && !(observed_records[KIND_SNAP] != 0 && observed_first_length == 32))
            fail($sformatf("update at the third ring_clk edge after ring_rst_n: first snapshot of %0d beats, 32 expected",
                           observed_first_length));
        if (edge_number != 3 && observed_records[KIND_SNAP] != 0)
            fail($sformatf("update at ring_clk edge %0d after ring_rst_n was taken", edge_number));
        reset_checker(CHECK_OFF);
    endtask

    // An update at the second or the third ring_clk edge after rst_n rises
    // alone. The ring side sees the release through its own two-flop
    // synchronizer, so the update at the second edge is refused and the one
    // at the third is taken. The chain holds a CTRL write of SWEEP_LEN chips.
    task automatic clk_first_update(input int edge_number);
        logic [127:0] seen;
        logic [127:0] write;
        logic [63:0]  status;
        string        label;

        label = $sformatf("after an update at ring_clk edge %0d after rst_n", edge_number);
        read_status(status);
        write = {60'd0, 4'(SEL_CTRL), CTRL_RESET_HIGH, 10'(SWEEP_LEN)};
        ring_shift_in(68, write, seen);
        @(posedge ring_clk);
        #(ring_ns / 4.0);
        rst_n = 1'b0;
        settings_reset();
        #(RESET_NS);
        @(posedge ring_clk);
        #(ring_ns / 4.0);
        rst_n = 1'b1;
        repeat (edge_number) @(negedge ring_clk);
        ring_pulse_update();
        if (edge_number == 3)
            ring_shadow[SEL_CTRL] = write[63:0];
        repeat (ring_wait + 4) @(negedge ring_clk);

        observe_code_length();
        if (edge_number == 3 && !(observed_records[KIND_SNAP] != 0 && observed_first_length == SWEEP_LEN / 2 + 1))
            fail($sformatf("update at the third ring_clk edge after rst_n: first snapshot of %0d beats, %0d expected",
                           observed_first_length, SWEEP_LEN / 2 + 1));
        if (edge_number != 3 && observed_records[KIND_SNAP] != 0)
            fail($sformatf("update at ring_clk edge %0d after rst_n was taken", edge_number));
        reset_checker(CHECK_OFF);

        read_status(status);
        print_status(label, status);
        expect_bit(status, ST_CLK_RST_SEEN, 1'b1, label);
        expect_bit(status, ST_RING_RST_SEEN, 1'b0, label);
        expect_bit(status, ST_UPDATE_LOST, edge_number != 3, label);
    endtask

    // Samples of a SWEEP_LEN code with a mark every SWEEP_LEN, from an
    // unaligned block; the first snapshot record shows the code length.
    task automatic observe_code_length();
        reset_checker(CHECK_OBSERVE);
        aligned = 1'b0;
        sample_cycle.delete();
        synth_len = SWEEP_LEN;
        synth_index = 0;
        stim_mode = STIM_SYNTH;
        clk_cycles(2 * SWEEP_LEN + 80);
        stim_mode = STIM_IDLE;
        clk_cycles(2);
    endtask

    // One reset in one cycle of a CTRL transfer. The write sets the code
    // length to SWEEP_LEN, so the outcome shows in the length of the first
    // snapshot record: SWEEP_LEN/2 + 1 beats if the write landed, none within
    // the window if it was dropped. Anything else is a corrupted transfer.
    int sweep_taken;
    int sweep_dropped;

    task automatic sweep_point(input bit ring_side, input int offset);
        logic [127:0] seen;
        logic [127:0] write;

        pulse_rst(RESET_NS);
        clk_cycles(8);
        write = {60'd0, 4'(SEL_CTRL), CTRL_RESET_HIGH, 10'(SWEEP_LEN)};
        ring_shift_in(68, write, seen);
        ring_update = 1'b1;
        fork
            begin
                @(negedge ring_clk);
                ring_update = 1'b0;
            end
            begin
                @(posedge ring_clk);
                if (ring_side) begin
                    repeat (offset) @(posedge ring_clk);
                    #(ring_ns / 4.0);
                    ring_rst_n = 1'b0;
                    #(RESET_NS);
                    ring_rst_n = 1'b1;
                end else begin
                    @(posedge clk);
                    repeat (offset) @(posedge clk);
                    #(clk_ns / 4.0);
                    rst_n = 1'b0;
                    #(RESET_NS);
                    rst_n = 1'b1;
                end
            end
        join
        ring_select = SEL_CTRL;
        ring_shadow[SEL_CTRL] = write[63:0];
        repeat (ring_wait + 4) @(negedge ring_clk);
        clk_cycles(8);

        observe_code_length();
        if (observed_records[KIND_SNAP] == 0)
            sweep_dropped++;
        else if (observed_first_length == SWEEP_LEN / 2 + 1 && observed_first_last[31:16] === 16'd0)
            sweep_taken++;
        else
            fail($sformatf("%s reset %0d cycles into a CTRL transfer: first snapshot of %0d beats, number %0d",
                           ring_side ? "ring" : "clk", offset, observed_first_length,
                           observed_first_last[31:16]));
        reset_checker(CHECK_OFF);
    endtask

    // rst_n at one clk cycle of a STATUS capture, held low until the word has
    // been shifted out. The word must be the status captured before the reset,
    // with aligned set, or 0 if the capture was dropped. A capture made while
    // rst_n is low would load the reset status.
    int capture_taken;
    int capture_dropped;

    task automatic capture_point(input int offset);
        logic [127:0] seen;
        logic [63:0]  word;

        reset_both(RESET_NS);
        synth_len = reset_len;
        synth_lead = 0;
        synth_index = 0;
        aligned = 1'b0;
        sample_cycle.delete();
        stim_mode = STIM_SYNTH;
        ring_shift_in(68, reselect(SEL_STATUS), seen);
        ring_update = 1'b1;
        fork
            begin
                @(negedge ring_clk);
                ring_update = 1'b0;
            end
            begin
                @(posedge ring_clk);
                @(posedge clk);
                repeat (offset) @(posedge clk);
                #(clk_ns / 4.0);
                rst_n = 1'b0;
            end
        join
        repeat (6) @(negedge ring_clk);
        ring_shift_in(64, '0, seen);
        word = seen[63:0];
        rst_n = 1'b1;
        stim_mode = STIM_IDLE;
        settings_reset();
        if (word == '0)
            capture_dropped++;
        else if (word[ST_ALIGNED] === 1'b1)
            capture_taken++;
        else
            fail($sformatf("rst_n %0d cycles into a STATUS capture: word %h is neither the captured status nor 0",
                           offset, word));
    endtask

    task automatic run_resets();
        logic [63:0] status;
        int          ring_points;
        int          clk_points;

        // ring reset alone, records still compared
        configure("after configuration");
        reset_checker(CHECK_COMPARE);
        start_case_stim(0, stim.size());
        wait (stim_line >= stim.size() / 3);
        ring_reset_in_traffic();
        wait_stim();
        check_counts();
        closing_status("after the first pass", status);

        // rst_n alone in mid-traffic, then a sample in its first cycle after
        reset_checker(CHECK_OFF);
        start_case_stim(0, stim.size());
        wait (stim_line >= stim.size() / 2);
        clk_reset_in_traffic();

        // resets in each cycle of a transfer
        sweep_taken = 0;
        sweep_dropped = 0;
        ring_points = 10;
        clk_points = int'(10.0 * ring_ns / clk_ns) + 2;
        for (int offset = 0; offset < ring_points; offset++)
            sweep_point(1'b1, offset);
        $display("ring_rst_n in %0d cycles of a transfer: %0d landed, %0d dropped",
                 ring_points, sweep_taken, sweep_dropped);
        sweep_taken = 0;
        sweep_dropped = 0;
        for (int offset = 0; offset < clk_points; offset++)
            sweep_point(1'b0, offset);
        $display("rst_n in %0d cycles of a transfer: %0d landed, %0d dropped",
                 clk_points, sweep_taken, sweep_dropped);

        // first update allowed after ring_rst_n, and one edge earlier
        ring_first_update(2);
        ring_first_update(3);

        // first update allowed after rst_n, and one edge earlier
        clk_first_update(2);
        clk_first_update(3);

        // both resets together with the first accesses after them
        both_resets_first_access();

        // rst_n in each clk cycle of a STATUS capture
        capture_taken = 0;
        capture_dropped = 0;
        clk_points = int'(7.0 * ring_ns / clk_ns) + 2;
        for (int offset = 0; offset < clk_points; offset++)
            capture_point(offset);
        $display("rst_n in %0d cycles of a STATUS capture: %0d taken, %0d dropped",
                 clk_points, capture_taken, capture_dropped);
        if (capture_taken == 0 || capture_dropped == 0)
            fail("the capture sweep did not reach both outcomes");

        // both resets at minimum length, then the case again from the start
        reset_both(RESET_NS);
        read_status(status);
        print_status("after both resets", status);
        configure("after reconfiguration");
        reset_checker(CHECK_COMPARE);
        start_case_stim(0, stim.size());
        wait_stim();
        check_counts();
        closing_status("at the end", status);
    endtask

    `include "tb/csr_tb_choices.svh"
    `include "tb/csr_tb_ringstop.svh"

    // ========================================================================
    // Main
    // ========================================================================

    // Time of the run with a margin of one half, so that a hang ends soon
    function automatic real estimate_us();
        real ring_total;
        real stim_total;
        real sweep_total;
        real total;

        ring_total = 0.0;
        for (int i = 0; i < ring_width.size(); i++)
            ring_total += (ring_width[i] + 3 + ring_wait) * ring_ns;
        ring_total += 4 * (70 + ring_wait) * ring_ns;
        stim_total = (meta_value("settle_cycles") + stim.size() + 400) * clk_ns;
        sweep_total = 80 * ((80 + ring_wait + 12) * ring_ns + (2 * SWEEP_LEN + 140) * clk_ns + 3 * RESET_NS);
        case (test_name)
            "resets": total = 2 * ring_total + 3 * stim_total + sweep_total
                              + 2 * (2 * reset_len + 300) * clk_ns + 8 * (70 + ring_wait) * ring_ns
                              + 2 * (5 * (70 + ring_wait) * ring_ns + (2 * SWEEP_LEN + 140) * clk_ns + 2 * RESET_NS)
                              + (7.0 * ring_ns / clk_ns + 2) * (150 * ring_ns + 8 * clk_ns + 2 * RESET_NS);
            "ringstop": total = ring_total + ring_stop_ns();
            default:  total = ring_total + stim_total;
        endcase
        return 1.5 * total / 1000.0 + 20.0;
    endfunction

    initial begin : main
        wait (started);
        void'($urandom(seed));
        for (int i = 0; i < 16; i++)
            ring_shadow[i] = '0;
        ring_wait = int'($ceil((10.0 * clk_ns + 10.0 * ring_ns) / ring_ns));
        $display("run %s, case %s: clk %0.2f ns, ring_clk %0.2f ns, %0d ring cycles after an update",
                 test_name, case_name, clk_ns, ring_ns, ring_wait);

        load_case();
        if (errors != 0)
            finish_run();
        else begin
            reset_len = 4 * meta_value("taps") - 1;
            settings_reset();
            if (watchdog_us == 0.0)
                watchdog_us = estimate_us();
            $display("watchdog at %0.0f us", watchdog_us);
            watchdog_set = 1'b1;

            // Both resets fall together after three clk edges and stay low for
            // the minimum length. A reset that is low from time 0 has no falling
            // edge, so a register on a gated clock that does not run would keep
            // its start value in simulation. With first_reset=ring, ring_rst_n
            // acts alone first and rst_n alone after it, each at the minimum
            // length. The other order is not a start-up sequence, because a
            // ring side that leaves no reset may hand the clk side a transfer
            // of its start state.
            clk_cycles(3);
            case (first_reset)
                "both": begin
                    rst_n = 1'b0;
                    ring_rst_n = 1'b0;
                    #(RESET_NS);
                    rst_n = 1'b1;
                    ring_rst_n = 1'b1;
                end
                "ring": begin
                    ring_rst_n = 1'b0;
                    #(RESET_NS);
                    ring_rst_n = 1'b1;
                    repeat (8) @(negedge ring_clk);
                    rst_n = 1'b0;
                    #(RESET_NS);
                    rst_n = 1'b1;
                end
                default: fail($sformatf("unknown first_reset %s", first_reset));
            endcase
            checks_on = 1'b1;
            repeat (8) @(negedge ring_clk);
            clk_cycles(8);

            case (test_name)
                "compare": run_compare();
                "stalls":  run_stalls();
                "resets":  run_resets();
                "ringstop": run_ring_stop();
                default:   fail($sformatf("unknown test %s", test_name));
            endcase

            $display("run ends at %0.1f us, cycle %0d", $realtime / 1000.0, cycle);
            finish_run();
        end
    end

endmodule
