// Lemmas for a late write of pending run 52

    // Real apply's merge bounds, and how far the changed copy's run 52 may lag the real one
    // The changed copy writes run 52 one cycle after the real one, in the first cycle without a write. The lag
    // ends before the division is done, and while it lasts nothing is pending, locked or installed, so the read
    // side never copies a run 52 that differs.
    localparam logic [2:0] CHECK = 3'd2;
    localparam logic [2:0] MERGE = 3'd3;
    localparam logic [2:0] DIVIDE = 3'd4;
    localparam logic [2:0] ACKNOWLEDGE = 3'd5;

    logic [2:0] state;
    logic [5:0] run_count;
    logic [6:0] picked;
    logic       lagging;

    assign state = u_real.u_config_apply.state;
    assign run_count = u_real.u_config_apply.run_count;
    assign picked = 7'(u_real.u_config_apply.band_fetch) - 7'd1 + 7'(u_real.u_config_apply.pilot_fetch) - 7'd1
                  + 7'(u_real.u_config_apply.plc_taken);
    assign lagging = {u_real.u_config_apply.pend_first[52], u_real.u_config_apply.pend_last[52]}
                  != {u_changed.u_config_apply.pend_first[52], u_changed.u_config_apply.pend_last[52]};

    always_comb begin
        assert (state <= ACKNOWLEDGE);
        if (state == CHECK)
            assert (!u_real.u_config_apply.write_valid);
        if (state == CHECK || state == MERGE)
            assert (u_real.u_config_apply.divide_step == 4'd0);
        if (state == DIVIDE && u_real.u_config_apply.write_valid)
            assert (u_real.u_config_apply.divide_step == 4'd0);
        if (u_real.u_config_apply.write_valid)
            assert (u_real.u_config_apply.write_index == run_count - 6'd1);
        if (u_real.u_config_apply.busy)
            assert (!u_real.u_config_apply.pend_valid && !u_real.u_config_apply.locked);

        // Count the runs against the table heads taken
        if (state == MERGE) begin
            assert (u_real.u_config_apply.band_fetch >= 5'd1);
            assert (u_real.u_config_apply.pilot_fetch >= 6'd1);
            assert (u_real.u_config_apply.cfg_band_count <= 5'd20);
            assert (u_real.u_config_apply.cfg_pilot_count <= 6'd32);
            assert (u_real.u_config_apply.band_fetch - 5'd1 <= u_real.u_config_apply.cfg_band_count);
            assert (u_real.u_config_apply.pilot_fetch - 6'd1 <= u_real.u_config_apply.cfg_pilot_count);
            assert (u_real.u_config_apply.band_valid
                    == (u_real.u_config_apply.band_fetch - 5'd1 < u_real.u_config_apply.cfg_band_count));
            assert (u_real.u_config_apply.pilot_valid
                    == (u_real.u_config_apply.pilot_fetch - 6'd1 < u_real.u_config_apply.cfg_pilot_count));
            assert (7'(run_count) + 7'(u_real.u_config_apply.element_valid) <= picked);
        end

        // Bound the lag
        if (lagging) begin
            assert (u_real.u_config_apply.write_index == 6'd52);
            assert (!u_real.u_config_apply.pend_valid && !u_real.u_config_apply.locked);
            assert (u_real.u_config_apply.write_valid
                    || {u_real.u_config_apply.pend_first[52], u_real.u_config_apply.pend_last[52]}
                       == {u_real.u_config_apply.write_first, u_real.u_config_apply.write_last});
            assert (state != ACKNOWLEDGE);
            if (state == MERGE)
                assert (run_count == 6'd53 && !u_real.u_config_apply.element_valid);
            if (state == DIVIDE)
                assert (u_real.u_config_apply.divide_step == 4'd0
                        || (u_real.u_config_apply.divide_step == 4'd1 && !u_real.u_config_apply.write_valid));
        end
    end
