// ============================================================================
// csr_tb_ringstop.svh : ring updates while smp_valid stays low
// ============================================================================

    localparam int STOP_TRY_CYCLES  = 43;
    localparam int STOP_TRIES       = 80;
    localparam int STOP_LATE_TRIES  = 200;
    localparam int STOP_LOAD_GAP    = 600;
    localparam int STOP_CODE_ADDR   = 200;

    // A CODE write with no read under way is applied at once, so the
    // handshake is free again 7 cycles after it, 8 + 42 at the latest.
    localparam int STOP_TAKEN_LIMIT = 50;

    function automatic real ring_stop_ns();
        return ((STOP_TRIES + STOP_LATE_TRIES + 4) * STOP_TRY_CYCLES + 8 * (70 + ring_wait)) * ring_ns
               + (12 * 120 + 4 * LOAD_CYCLES + STOP_LOAD_GAP) * clk_ns;
    endfunction

    // One update from BYPASS that selects CTRL, STOP_TRY_CYCLES after the
    // last. The data bit is 1, so the bits shifted out tell what the update
    // before did. A BYPASS that stayed selected returns the 1, and CTRL
    // returns its read value 0. Once CTRL is selected the shift has only
    // moved bits through it, and no update is given.
    task automatic stop_try(input int number, output bit before_taken);
        logic [127:0] seen;

        repeat (STOP_TRY_CYCLES - 7) @(negedge ring_clk);
        ring_shift_in(5, 128'h1, seen);
        before_taken = 1'b0;
        if (number == 0) begin
            if (seen[4:0] !== 5'b01000)
                fail($sformatf("the CODE write did not select BYPASS: %b shifted out, 01000 expected", seen[4:0]));
        end else if (seen[4:0] === 5'b00000)
            before_taken = 1'b1;
        else if (seen[4:0] !== 5'b00001)
            fail($sformatf("update %0d from BYPASS: %b shifted out, neither BYPASS nor CTRL", number, seen[4:0]));
        if (before_taken)
            @(negedge ring_clk);
        else
            ring_pulse_update();
    endtask

    task automatic run_ring_stop();
        logic [127:0] seen;
        logic [127:0] code;
        logic [63:0]  ctrl;
        logic [63:0]  status;
        int           length;
        int           stop_at;
        int           tries;
        int           records_before;
        bit           taken;
        bit           stopped;

        length = 63 + $urandom_range(0, 57);
        stop_at = 2 * length + length / 4 + $urandom_range(0, length / 2);
        ctrl = {CTRL_RESET_HIGH, 10'(length)};
        configure("after configuration");

        // aligned samples of the run's L, stopped in mid-period
        ring_write(68, {60'd0, 4'(SEL_CTRL), ctrl}, seen);
        reset_checker(CHECK_OBSERVE);
        synth_len = length;
        synth_lead = 0;
        synth_early = 1'b0;
        synth_index = 0;
        aligned = 1'b0;
        sample_cycle.delete();
        stim_mode = STIM_SYNTH;
        while (sample_cycle.size() < stop_at)
            @(negedge clk);
        stim_mode = STIM_IDLE;
        stopped = 1'b1;
        $display("L %0d, smp_valid low from chip %0d of period %0d, cycle %0d", length,
                 stop_at % length, stop_at / length, cycle);

        // load A, then load B while the swap of A waits for chip 0
        ring_write(68, {60'd0, 4'(SEL_CTRL), ctrl | 64'h4000}, seen);
        #(load_update_ns + STOP_LOAD_GAP * clk_ns - $realtime);
        ring_write(68, {60'd0, 4'(SEL_CODE), ctrl | 64'h4000}, seen);

        // CODE write of a word that is never used as a weight
        code = 128'({4'(SEL_BYPASS), 2'd0, 8'(STOP_CODE_ADDR), 16'($urandom)});
        ring_shift_in(30, code, seen);
        ring_pulse_update();
        ring_note_write(30, code);
        $display("CODE write behind a waiting load at cycle %0d", cycle);

        // updates from BYPASS until one is taken
        taken = 1'b0;
        tries = 0;
        while (!taken && tries <= STOP_TRIES + STOP_LATE_TRIES) begin
            stop_try(tries, taken);
            if (!taken && tries == STOP_TRIES && stopped) begin
                fail($sformatf("%0d updates refused over %0d ring_clk cycles after the CODE write while smp_valid stayed low",
                               STOP_TRIES, STOP_TRIES * STOP_TRY_CYCLES));
                stim_mode = STIM_SYNTH;
                stopped = 1'b0;
                $display("smp_valid high again at cycle %0d", cycle);
            end
            if (!taken)
                tries++;
        end
        if (!taken) begin
            fail($sformatf("no update taken in %0d tries after the CODE write", tries - 1));
            return;
        end
        ring_select = SEL_CTRL;
        $display("update %0d taken, %0d ring_clk cycles after the CODE write", tries, tries * STOP_TRY_CYCLES);
        if (tries * STOP_TRY_CYCLES > STOP_TAKEN_LIMIT)
            fail($sformatf("first update taken %0d ring_clk cycles after the CODE write, %0d refused, %0d allowed",
                           tries * STOP_TRY_CYCLES, tries - 1, STOP_TAKEN_LIMIT));

        // STATUS, with load B still waiting while the samples stay off
        read_status(status);
        print_status("after the updates", status);
        expect_bit(status, ST_UPDATE_LOST, tries > 1, "after the updates");
        expect_bit(status, ST_ALIGNED, 1'b1, "after the updates");
        if (stopped)
            expect_bit(status, ST_LOAD_BUSY, 1'b1, "after the updates, load B waiting");

        // samples again, then both loads end and the snapshots go on
        records_before = observed_records[KIND_SNAP];
        stim_mode = STIM_SYNTH;
        clk_cycles(4 * length + 2 * LOAD_CYCLES);
        read_status(status);
        print_status("after the loads", status);
        expect_bit(status, ST_UPDATE_LOST, 1'b0, "after the loads");
        expect_bit(status, ST_LOAD_BUSY, 1'b0, "after the loads");
        if (observed_records[KIND_SNAP] < records_before + 2)
            fail($sformatf("%0d snapshot records after smp_valid rose again, 2 expected",
                           observed_records[KIND_SNAP] - records_before));
        stim_mode = STIM_IDLE;
        reset_checker(CHECK_OFF);
    endtask
