// ============================================================================
// csr_path_list_tb.sv : path list against a model of its cut rule
// ============================================================================
`timescale 1ns/1ps
`include "csr_params.vh"

module csr_path_list_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int PATHS   = `CSR_TAPS / 8;
    localparam int ENTRIES = 32;

    localparam int WHOLE   = 0;
    localparam int CUT     = 1;
    localparam int DROPPED = 2;
    localparam int REPLACED = 3;

    // replaced records that the list counts, each sent later as one cut beat
    localparam int REPLACED_LIMIT = 3;

    // A record that has a beat ready gets it offered within this many cycles
    localparam int OFFER_CYCLES = 4;

    // ========================================================================
    // Design
    // ========================================================================

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        meta_write = 1'b0;
    logic [4:0]  meta_index = '0;
    logic [9:0]  meta_bin = '0;
    logic [12:0] meta_power = '0;
    logic        value_write = 1'b0;
    logic [4:0]  value_index = '0;
    logic [31:0] value = '0;
    logic        record_start = 1'b0;
    logic [5:0]  record_paths = '0;
    logic [5:0]  record_count = '0;
    logic        record_ext_cut = 1'b0;
    logic        deadline = 1'b0;
    logic        path_valid;
    logic [63:0] path_data;
    logic        path_last;
    logic        path_take = 1'b0;
    logic        cut_event;

    csr_path_list dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .meta_write     (meta_write),
        .meta_index     (meta_index),
        .meta_bin       (meta_bin),
        .meta_power     (meta_power),
        .value_write    (value_write),
        .value_index    (value_index),
        .value          (value),
        .record_start   (record_start),
        .record_paths   (record_paths),
        .record_count   (record_count),
        .record_ext_cut (record_ext_cut),
        .deadline       (deadline),
        .path_valid     (path_valid),
        .path_data      (path_data),
        .path_last      (path_last),
        .path_take      (path_take),
        .cut_event      (cut_event)
    );

    always #5 clk = ~clk;

    // ========================================================================
    // Results
    // ========================================================================

    int    errors = 0;
    int    report_limit = 30;
    int    cycle = 0;
    string test_name = "";

    function automatic void fail(input string message);
        errors++;
        if (errors <= report_limit)
            $display("ERROR %s, cycle %0d: %s", test_name, cycle, message);
        else if (errors == report_limit + 1)
            $display("ERROR further errors are counted only");
    endfunction

    // ========================================================================
    // Reference model
    // ========================================================================

    typedef struct {
        int number;
        int paths;
        int count;
        bit ext_cut;
        bit armed;
        bit cut;
        bit replaced;
        int sent;
    } record_t;

    logic [9:0]  entry_bin [ENTRIES];
    logic [12:0] entry_power [ENTRIES];
    logic [31:0] entry_value [ENTRIES];

    record_t current;
    record_t waiting;
    record_t replaced [$];
    bit      has_current;
    bit      has_waiting;
    int      next_number;
    int      unoffered;

    // outcome of every record, and the order in which records end
    int      outcome [int];
    int      outcome_beat [int];
    int      finished [$];

    // cut_event must pulse once for every cut beat by the cycle of that beat,
    // and never more often than cut beats are owed. Once the list is idle the
    // pulses must equal the cut beats.
    int      cuts_decided;
    int      cut_beats;
    int      cut_pulses;

    // counts over the random runs
    int      count_records;
    int      count_beats;
    int      count_whole;
    int      count_cut_sending;
    int      count_cut_waiting;
    int      count_dropped;
    int      count_replaced;
    int      count_replaced_last;
    int      count_replaced_start;
    int      count_write_taken;
    int      count_write_next;
    int      count_write_sent;
    int      count_write_unused;
    int      count_armed_whole;

    function automatic void model_reset();
        for (int k = 0; k < ENTRIES; k++) begin
            entry_bin[k] = '0;
            entry_power[k] = '0;
            entry_value[k] = '0;
        end
        has_current = 1'b0;
        has_waiting = 1'b0;
        replaced.delete();
        next_number = 0;
        unoffered = 0;
        outcome.delete();
        outcome_beat.delete();
        finished.delete();
        cuts_decided = 0;
        cut_beats = 0;
        cut_pulses = 0;
    endfunction

    function automatic bit model_idle();
        return !has_current && !has_waiting && replaced.size() == 0;
    endfunction

    // The sender takes up the next record in the cycle after a record ends,
    // the oldest replaced record first, as the list does.
    function automatic void promote();
        if (has_current)
            return;
        if (replaced.size() > 0) begin
            current = replaced.pop_front();
            has_current = 1'b1;
        end else if (has_waiting) begin
            current = waiting;
            has_waiting = 1'b0;
            has_current = 1'b1;
        end
    endfunction

    function automatic void record_ends(input int kind, input int beat);
        outcome[current.number] = kind;
        outcome_beat[current.number] = beat;
        finished.push_back(current.number);
        if (kind == WHOLE)
            count_whole++;
        if (kind == WHOLE && current.armed)
            count_armed_whole++;
        has_current = 1'b0;
    endfunction

    // Beat k of a record that is not cut: the entry as it is before this
    // cycle's writes, or an unused entry
    function automatic logic [63:0] entry_beat(input int k, input record_t record);
        logic [5:0] number = 6'(k);
        if (k < record.count)
            return {entry_value[k], entry_bin[k], number, 1'b1, record.ext_cut, 1'b0, entry_power[k]};
        return {32'h0, 10'h0, number, 1'b0, record.ext_cut, 1'b0, 13'h0};
    endfunction

    function automatic void check_take(input logic [63:0] data, input logic last);
        int         k = current.sent;
        logic [63:0] expected;
        logic       expected_last;

        count_beats++;

        // A replaced record comes as path number 0 with cut alone, since its
        // entries and ext_cut are no longer held. Any other cut beat carries
        // the next path number, the record's ext_cut and cut.
        if (current.cut) begin
            if (current.replaced)
                expected = 64'h2000;
            else
                expected = {32'h0, 10'h0, 6'(k), 1'b0, current.ext_cut, 1'b1, 13'h0};
            if (data !== expected || last !== 1'b1)
                fail($sformatf("record %0d, cut beat %0d: expected 1 %h, got %0d %h", current.number, k,
                               expected, last, data));
            cut_beats++;
            if (cut_pulses < cut_beats)
                fail($sformatf("record %0d: cut beat taken before its cut_event", current.number));
            record_ends(current.replaced ? REPLACED : CUT, k);
            return;
        end

        expected = entry_beat(k, current);
        expected_last = (k == current.paths - 1);
        if (data !== expected || last !== expected_last)
            fail($sformatf("record %0d, beat %0d: expected %0d %h, got %0d %h",
                           current.number, k, expected_last, expected, last, data));
        current.sent++;
        if (expected_last)
            record_ends(WHOLE, k);
    endfunction

    function automatic void cut_record(inout record_t record);
        record.cut = 1'b1;
        cuts_decided++;
    endfunction

    // The write of an entry's bin and power decides. It cuts the record being
    // sent if the entry holds one of its paths not yet taken, and a waiting
    // record if the entry holds any of its paths, once a later extraction has
    // started.
    function automatic void meta_step(input int k, input bit took, input int took_index);
        if (has_current && current.armed && !current.cut) begin
            if (k >= current.sent && k < current.count) begin
                if (k == current.sent && !took)
                    count_write_next++;
                cut_record(current);
                count_cut_sending++;
            end else if (took && k == took_index)
                count_write_taken++;
            else if (k < current.sent)
                count_write_sent++;
            else
                count_write_unused++;
        end
        if (has_waiting && waiting.armed && !waiting.cut && k < waiting.count) begin
            cut_record(waiting);
            count_cut_waiting++;
        end
    endfunction

    // A record that becomes ready while a record is sent, or in the cycle of
    // its last beat, takes the place of the waiting one. The list counts up
    // to three replaced records and sends one cut beat for each, before the
    // waiting record. A further one is lost without a beat.
    function automatic void start_step(input int paths, input int count, input bit ext_cut,
                                       input bit busy_before);
        record_t record;

        record.number = next_number++;
        record.paths = paths;
        record.count = count;
        record.ext_cut = ext_cut;
        record.armed = 1'b0;
        record.cut = 1'b0;
        record.replaced = 1'b0;
        record.sent = 0;
        count_records++;
        if (!has_current && !busy_before) begin
            current = record;
            has_current = 1'b1;
        end else if (has_waiting) begin
            if (!has_current)
                count_replaced_last++;
            else if (current.replaced)
                count_replaced_start++;
            if (replaced.size() < REPLACED_LIMIT) begin
                if (!waiting.cut)
                    cuts_decided++;
                waiting.cut = 1'b1;
                waiting.replaced = 1'b1;
                replaced.push_back(waiting);
                count_replaced++;
            end else begin
                if (waiting.cut)
                    cuts_decided--;
                outcome[waiting.number] = DROPPED;
                outcome_beat[waiting.number] = -1;
                count_dropped++;
            end
            waiting = record;
        end else begin
            waiting = record;
            has_waiting = 1'b1;
        end
    endfunction

    // ========================================================================
    // Cycle engine
    // ========================================================================
    // Inputs change 1 ns after the rising edge. At the falling edge the take
    // is decided from path_valid, and the model steps through the cycle in
    // the order promotion, take, writes, deadline, record start.

    bit ready = 1'b0;
    bit checking = 1'b0;
    int beats_taken = 0;

    always @(negedge clk) begin : engine
        bit         take;
        bit         busy_before;
        int         took_index;
        logic [63:0] data;
        logic       last;

        cycle++;
        take = 1'b0;
        if (checking && rst_n) begin
            promote();
            busy_before = has_current;
            data = path_data;
            last = path_last;
            take = ready && path_valid === 1'b1;

            if ($isunknown({path_valid, cut_event}) || (path_valid && $isunknown({path_data, path_last})))
                fail("unknown output");

            if (cut_event === 1'b1) begin
                cut_pulses++;
                if (cut_pulses > cuts_decided)
                    fail("cut_event with no cut record");
            end

            if (path_valid === 1'b1 && !has_current)
                fail($sformatf("beat offered with no record to send: %0d %h", last, data));
            unoffered = (has_current && path_valid !== 1'b1) ? unoffered + 1 : 0;
            if (unoffered == OFFER_CYCLES)
                fail($sformatf("record %0d has a beat to send and none is offered", current.number));

            took_index = take ? current.sent : -1;
            if (take) begin
                beats_taken++;
                check_take(data, last);
            end
            if (meta_write) begin
                meta_step(int'(meta_index), take, took_index);
                entry_bin[meta_index] = meta_bin;
                entry_power[meta_index] = meta_power;
            end
            if (value_write)
                entry_value[value_index] = value;
            if (deadline) begin
                if (has_current)
                    current.armed = 1'b1;
                if (has_waiting)
                    waiting.armed = 1'b1;
            end
            if (record_start)
                start_step(int'(record_paths), int'(record_count), record_ext_cut, busy_before);
        end
        path_take = take;
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    task automatic cycles(input int count);
        repeat (count) begin
            @(posedge clk);
            #1;
        end
    endtask

    task automatic reset_all();
        checking = 1'b0;
        ready = 1'b0;
        meta_write = 1'b0;
        value_write = 1'b0;
        record_start = 1'b0;
        deadline = 1'b0;
        cycles(1);
        rst_n = 1'b0;
        cycles(2);
        rst_n = 1'b1;
        model_reset();
        checking = 1'b1;
        cycles(1);
    endtask

    task automatic pulse_deadline();
        deadline = 1'b1;
        cycles(1);
        deadline = 1'b0;
    endtask

    // The bin and power of entry k, then its value after the given delay
    task automatic write_path(input int k, input int delay, input bit take_now = 1'b0);
        bit keep_ready = ready;

        meta_write = 1'b1;
        meta_index = 5'(k);
        meta_bin = 10'($urandom);
        meta_power = 13'($urandom);
        if (take_now)
            ready = 1'b1;
        cycles(1);
        meta_write = 1'b0;
        if (take_now)
            ready = keep_ready;
        cycles(delay - 1);
        value_write = 1'b1;
        value_index = 5'(k);
        value = $urandom;
        cycles(1);
        value_write = 1'b0;
    endtask

    task automatic end_extraction(input int paths, input int count, input bit ext_cut);
        record_start = 1'b1;
        record_paths = 6'(paths);
        record_count = 6'(count);
        record_ext_cut = ext_cut;
        cycles(1);
        record_start = 1'b0;
    endtask

    // One extraction with evenly spaced writes, and its record
    task automatic extraction(input int paths, input int count, input bit ext_cut, input int spacing = 6);
        cycles(1);
        pulse_deadline();
        cycles(2);
        for (int k = 0; k < count; k++) begin
            write_path(k, 3);
            cycles(spacing - 4);
        end
        cycles(2);
        end_extraction(paths, count, ext_cut);
    endtask

    task automatic take_beats(input int count);
        int target = beats_taken + count;
        int guard = 0;

        ready = 1'b1;
        while (beats_taken < target && guard < 200) begin
            cycles(1);
            guard++;
        end
        ready = 1'b0;
        if (beats_taken < target)
            fail($sformatf("%0d of %0d beats taken", beats_taken - target + count, count));
    endtask

    task automatic drain();
        int quiet = 0;
        int guard = 0;

        ready = 1'b1;
        while (quiet < 8 && guard < 4000) begin
            cycles(1);
            quiet = (model_idle() && path_valid !== 1'b1) ? quiet + 1 : 0;
            guard++;
        end
        ready = 1'b0;
        if (!model_idle())
            fail("records still to send at the end");
        else if (cut_pulses != cut_beats)
            fail($sformatf("%0d cut_event pulses for %0d cut beats", cut_pulses, cut_beats));
    endtask

    // ========================================================================
    // Directed cases
    // ========================================================================

    function automatic void expect_outcome(input int number, input int kind, input int beat = -1);
        string names [4] = '{"whole", "cut", "dropped", "replaced"};

        if (!outcome.exists(number))
            fail($sformatf("record %0d never ended", number));
        else if (outcome[number] != kind || (kind == CUT && outcome_beat[number] != beat))
            fail($sformatf("record %0d: %s at beat %0d, expected %s at beat %0d", number,
                           names[outcome[number]], outcome_beat[number], names[kind], beat));
    endfunction

    function automatic void expect_order(input int first, input int second);
        int first_at = -1;
        int second_at = -1;

        foreach (finished[i]) begin
            if (finished[i] == first) first_at = i;
            if (finished[i] == second) second_at = i;
        end
        if (first_at < 0 || second_at < 0 || first_at > second_at)
            fail($sformatf("record %0d must end before record %0d", first, second));
    endfunction

    function automatic void expect_pulses(input int count);
        if (cut_pulses != count)
            fail($sformatf("%0d cut_event pulses, expected %0d", cut_pulses, count));
    endfunction

    // The last beat of record 0 is taken alone, and the next record becomes
    // ready the given number of cycles later, 0 for the same cycle
    task automatic third_after_last(input int after);
        ready = 1'b1;
        if (after == 0) begin
            end_extraction(4, 0, 1'b1);
        end else begin
            cycles(1);
            ready = 1'b0;
            cycles(after - 1);
            end_extraction(4, 0, 1'b1);
        end
        ready = 1'b0;
    endtask

    // A write of the next beat's entry, with a take of that beat in the same
    // cycle or with none
    task automatic write_at_beat(input bit take_now);
        reset_all();
        extraction(8, 8, 1'b0);
        take_beats(3);
        pulse_deadline();
        for (int k = 0; k < 3; k++)
            write_path(k, 3);
        write_path(3, 3, take_now);
        take_beats(1);
        drain();
        for (int k = 4; k < 8; k++)
            write_path(k, 3);
        end_extraction(8, 8, 1'b0);
        drain();
        if (take_now)
            expect_outcome(0, WHOLE);
        else
            expect_outcome(0, CUT, 3);
        expect_outcome(1, WHOLE);
    endtask

    task automatic run_directed();
        test_name = "write at the beat taken";
        write_at_beat(1'b1);

        test_name = "write at the next beat, no take";
        write_at_beat(1'b0);

        // writes of entries already sent
        test_name = "writes of sent entries";
        reset_all();
        extraction(8, 8, 1'b0);
        take_beats(5);
        extraction(8, 5, 1'b0);
        drain();
        expect_outcome(0, WHOLE);
        expect_outcome(1, WHOLE);

        // writes of unused entries and of entries beyond the record
        test_name = "writes beyond the path count";
        reset_all();
        extraction(8, 3, 1'b1);
        take_beats(3);
        extraction(8, 8, 1'b0);
        drain();
        expect_outcome(0, WHOLE);
        expect_outcome(1, WHOLE);

        test_name = "writes beyond the path limit";
        reset_all();
        extraction(3, 1, 1'b1);
        take_beats(1);
        extraction(PATHS, PATHS, 1'b0);
        drain();
        expect_outcome(0, WHOLE);
        expect_outcome(1, WHOLE);

        // the start of the next extraction alone
        test_name = "start without writes";
        reset_all();
        extraction(6, 6, 1'b0);
        take_beats(2);
        pulse_deadline();
        cycles(60);
        drain();
        end_extraction(6, 0, 1'b1);
        drain();
        expect_outcome(0, WHOLE);
        expect_outcome(1, WHOLE);

        // a waiting record is cut before its first beat
        test_name = "waiting record cut";
        reset_all();
        extraction(4, 1, 1'b0);
        take_beats(1);
        extraction(4, 2, 1'b0);
        pulse_deadline();
        cycles(2);
        write_path(0, 3);
        drain();
        write_path(1, 3);
        write_path(2, 3);
        end_extraction(4, 3, 1'b0);
        drain();
        expect_outcome(0, WHOLE);
        expect_outcome(1, CUT, 0);
        expect_outcome(2, WHOLE);

        // a record ready in the cycle after the sender has gone idle, while
        // another one waits
        for (int after = 1; after <= 2; after++) begin
            test_name = $sformatf("ready %0d cycles after the last beat", after);
            reset_all();
            extraction(4, 0, 1'b1);
            extraction(4, 2, 1'b0);
            pulse_deadline();
            cycles(4);
            take_beats(3);
            ready = 1'b1;
            cycles(1);
            ready = 1'b0;
            cycles(after - 1);
            end_extraction(4, 0, 1'b1);
            drain();
            expect_outcome(0, WHOLE);
            expect_outcome(1, WHOLE);
            expect_outcome(2, WHOLE);
            expect_order(1, 2);
        end

        // A third record takes the place of the waiting one, which then
        // comes as one cut beat before the third
        test_name = "third record, waiting one cut";
        reset_all();
        extraction(4, 1, 1'b0);
        take_beats(1);
        extraction(4, 2, 1'b0);
        extraction(4, 3, 1'b0);
        drain();
        expect_outcome(0, WHOLE);
        expect_outcome(1, REPLACED, 0);
        expect_outcome(2, WHOLE);
        expect_order(1, 2);
        expect_pulses(1);

        test_name = "third record, waiting one whole";
        reset_all();
        extraction(4, 1, 1'b0);
        take_beats(1);
        extraction(4, 2, 1'b0);
        extraction(4, 0, 1'b1);
        drain();
        expect_outcome(0, WHOLE);
        expect_outcome(1, REPLACED, 0);
        expect_outcome(2, WHOLE);
        expect_order(1, 2);
        expect_pulses(1);

        // Record 1 is replaced while record 0 is sent, and record 3 replaces
        // record 2 in the cycle of the last beat of record 0, in the cycle
        // after it, in which the beat of record 1 starts, or in the next
        for (int after = 0; after <= 2; after++) begin
            test_name = $sformatf("replacement %0d cycles after the last beat", after);
            reset_all();
            extraction(4, 0, 1'b1);
            extraction(4, 2, 1'b0);
            extraction(4, 3, 1'b0);
            take_beats(3);
            third_after_last(after);
            drain();
            expect_outcome(0, WHOLE);
            expect_outcome(1, REPLACED, 0);
            expect_outcome(2, REPLACED, 0);
            expect_outcome(3, WHOLE);
            expect_order(2, 3);
            expect_pulses(2);
        end

        // the same with the record before ending as a cut beat
        test_name = "replacement at the cut beat";
        reset_all();
        extraction(4, 4, 1'b0);
        take_beats(1);
        extraction(4, 2, 1'b0);
        ready = 1'b1;
        end_extraction(4, 0, 1'b1);
        ready = 1'b0;
        drain();
        expect_outcome(0, CUT, 1);
        expect_outcome(1, REPLACED, 0);
        expect_outcome(2, WHOLE);
        expect_order(1, 2);
        expect_pulses(2);

        // three replaced records, and a fourth beyond the count
        for (int extra = 3; extra <= 4; extra++) begin
            test_name = $sformatf("%0d records replaced", extra);
            reset_all();
            extraction(4, 1, 1'b0);
            take_beats(1);
            for (int n = 0; n <= extra; n++)
                extraction(4, 2, 1'b0, 4);
            drain();
            expect_outcome(0, WHOLE);
            for (int n = 1; n <= 3; n++)
                expect_outcome(n, REPLACED, 0);
            if (extra == 4)
                expect_outcome(4, DROPPED);
            expect_outcome(extra + 1, WHOLE);
            expect_order(3, extra + 1);
            expect_pulses(3);
        end

        // a reset clears the count of replaced records
        test_name = "reset with a replaced record";
        reset_all();
        extraction(4, 1, 1'b0);
        take_beats(1);
        extraction(4, 2, 1'b0);
        extraction(4, 2, 1'b0);
        reset_all();
        extraction(4, 2, 1'b0);
        drain();
        expect_outcome(0, WHOLE);
        expect_pulses(0);
    endtask

    // ========================================================================
    // Random runs
    // ========================================================================

    bit random_done;

    // Extractions that start once the list is idle or at a random latest
    // start, with writes at the pass spacing or closer
    task automatic random_extractions(input int count);
        for (int n = 0; n < count; n++) begin
            int paths;
            int found;
            int spacing;
            int delay;
            int latest;
            bit ext_cut;

            latest = ($urandom_range(0, 9) < 4) ? $urandom_range(2, 40) : $urandom_range(40, 600);
            for (int wait_cycles = 0; wait_cycles < latest && !(model_idle() && path_valid !== 1'b1); wait_cycles++)
                cycles(1);
            cycles($urandom_range(0, 3));

            case ($urandom_range(0, 9))
                0, 1, 2: paths = PATHS;
                3, 4:    paths = 2;
                default: paths = $urandom_range(2, PATHS);
            endcase
            case ($urandom_range(0, 9))
                0, 1, 2: found = paths;
                3:       found = 0;
                default: found = $urandom_range(0, paths);
            endcase
            ext_cut = (found < paths) && $urandom_range(0, 1);
            delay = $urandom_range(2, 6);
            spacing = $urandom_range(0, 1) ? $urandom_range(20, 22) : $urandom_range(delay + 1, 12);

            pulse_deadline();
            cycles(2);
            for (int k = 0; k < found; k++) begin
                write_path(k, delay);
                cycles(spacing - delay - 1);
            end
            cycles($urandom_range(1, 20));
            end_extraction(paths, found, ext_cut);
            cycles($urandom_range(1, 3));
        end
        random_done = 1'b1;
    endtask

    // Recorder: always ready, ready one cycle in two or eight, and stalls
    // from a few cycles to over a period
    task automatic random_ready();
        while (!random_done) begin
            int length;
            int mode = $urandom_range(0, 19);

            length = $urandom_range(5, 200);
            if (mode == 19)
                length = $urandom_range(600, 1500);
            for (int i = 0; i < length && !random_done; i++) begin
                case (mode)
                    0, 1, 2, 3, 4, 5: ready = 1'b1;
                    6, 7, 8, 9:       ready = $urandom_range(0, 1);
                    10, 11, 12:       ready = ($urandom_range(0, 7) == 0);
                    default:          ready = 1'b0;
                endcase
                cycles(1);
            end
        end
    endtask

    task automatic run_random(input int seed, input int count);
        int errors_before = errors;
        int records_before = count_records;
        int cycles_before = cycle;

        test_name = $sformatf("random seed %0d", seed);
        reset_all();
        process::self().srandom(seed);
        random_done = 1'b0;
        fork
            random_extractions(count);
            random_ready();
        join
        drain();
        $display("random seed %0d: %0d records, %0d cycles, %0d errors", seed, count_records - records_before,
                 cycle - cycles_before, errors - errors_before);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin : main
        int seeds = 8;
        int first_seed = 1;
        int extractions = 300;

        void'($value$plusargs("seeds=%d", seeds));
        void'($value$plusargs("first_seed=%d", first_seed));
        void'($value$plusargs("extractions=%d", extractions));
        void'($value$plusargs("report_limit=%d", report_limit));

        run_directed();
        $display("directed cases: %0d errors", errors);

        count_records = 0;
        count_beats = 0;
        count_whole = 0;
        count_cut_sending = 0;
        count_cut_waiting = 0;
        count_dropped = 0;
        count_write_taken = 0;
        count_write_next = 0;
        count_write_sent = 0;
        count_write_unused = 0;
        count_armed_whole = 0;
        count_replaced = 0;
        count_replaced_last = 0;
        count_replaced_start = 0;
        for (int seed = first_seed; seed < first_seed + seeds; seed++)
            run_random(seed, extractions);

        $display("RECORDS %0d ready, %0d whole (%0d of them after the next start), %0d cut while sent, %0d cut while waiting, %0d replaced, %0d dropped, %0d beats",
                 count_records, count_whole, count_armed_whole, count_cut_sending, count_cut_waiting, count_replaced,
                 count_dropped, count_beats);
        $display("WRITES after the next start: %0d of the beat taken, %0d of the next beat (cut), %0d of sent entries, %0d of unused entries",
                 count_write_taken, count_write_next, count_write_sent, count_write_unused);
        $display("REPLACED %0d in the cycle of the last beat, %0d as a replaced record's beat starts",
                 count_replaced_last, count_replaced_start);

        // random runs that never reach a case check nothing there
        if (seeds > 0 && (count_cut_sending == 0 || count_cut_waiting == 0 || count_replaced == 0 || count_dropped == 0
                || count_write_taken == 0 || count_write_next == 0 || count_write_sent == 0
                || count_write_unused == 0 || count_armed_whole == 0))
            fail("the random runs missed a case of the rule");

        if (errors == 0)
            $display("PATH LIST PASS");
        else begin
            $display("%0d errors", errors);
            $display("PATH LIST FAIL");
        end
        $finish;
    end

endmodule
