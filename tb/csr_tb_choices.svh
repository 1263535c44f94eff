// ============================================================================
// csr_tb_choices.svh : path records that a RESP write may meet
// ============================================================================

    // Outcomes of each such record, by the number of passes that used the
    // response before the write (0 to P), P beats each
    logic [64:0] choice_beats [int][$];
    int          choice_alive [$];
    int          choice_records = 0;

    task automatic load_path_choices();
        int    fd;
        string line;
        int    record;
        int    old_passes;
        int    last;
        logic [63:0] data;
        int    count;

        choice_beats.delete();
        choice_records = 0;
        if (!meta.exists("path_choices"))
            return;
        fd = $fopen({case_dir, "/path_alt.txt"}, "r");
        if (fd == 0) begin
            fail($sformatf("cannot open %s/path_alt.txt", case_dir));
            return;
        end
        while ($fgets(line, fd) > 0)
            if ($sscanf(line, "%d %d %d %h", record, old_passes, last, data) == 4)
                choice_beats[record].push_back({last[0], data});
            else if (line != "\n")
                fail($sformatf("path_alt.txt: cannot read line %s", line));
        $fclose(fd);

        count = meta_value("paths");
        if (choice_beats.num() != meta_value("path_choices"))
            fail($sformatf("path_alt.txt holds %0d records, meta.txt gives %0d",
                           choice_beats.num(), meta_value("path_choices")));
        foreach (choice_beats[record_number])
            if (choice_beats[record_number].size() != (count + 1) * count)
                fail($sformatf("path_alt.txt: record %0d has %0d beats, %0d expected", record_number,
                               choice_beats[record_number].size(), (count + 1) * count));
    endtask

    // True while some outcome of the record matches every beat so far
    function automatic bit path_choice_match(input int record, input int in_record, input logic last,
                                             input logic [63:0] data);
        int count;
        int alive [$];

        if (!choice_beats.exists(record))
            return 1'b0;
        count = meta_value("paths");
        if (in_record == 0) begin
            choice_alive.delete();
            for (int old_passes = 0; old_passes <= count; old_passes++)
                choice_alive.push_back(old_passes);
        end
        if (in_record >= count)
            return 1'b0;
        foreach (choice_alive[i])
            if (choice_beats[record][choice_alive[i] * count + in_record] === {last, data})
                alive.push_back(choice_alive[i]);
        choice_alive = alive;
        if (last && alive.size() != 0) begin
            choice_records++;
            $display("path record %0d fits %0d of %0d outcomes, %0d to %0d passes with the old response",
                     record, alive.size(), count + 1, alive[0], alive[alive.size() - 1]);
        end
        return alive.size() != 0;
    endfunction
