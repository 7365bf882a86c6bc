#!/usr/bin/env python3
# Changed copies of the apply path

import sys

UNITS = ["input_stage", "config_apply", "subcarrier_map"]

ENTRY_RESET = """            if (!rst_core_n) begin
                first_index <= '0;
                last_index <= '0;
            end else begin
                first_index <= write_first;
                last_index <= write_last;
            end
        end
"""


# A register of one pending run that keeps its value through a core reset
def entry_unreset(run, kept, dropped):
    return ENTRY_RESET, f"""            if (!rst_core_n) begin
                {kept} <= '0;
            end else begin
                {kept} <= write_{kept.split('_')[0]};
            end
        end

        if (r == {run}) begin : unreset
            always_ff @(posedge clock)
                {dropped} <= write_{dropped.split('_')[0]};
        end else begin : reset
            always_ff @(posedge clock or negedge rst_core_n)
                if (!rst_core_n)
                    {dropped} <= '0;
                else
                    {dropped} <= write_{dropped.split('_')[0]};
        end
"""


READ_FIRST_RESET = """            rd_active_first <= '0;
            rd_run_count <= '0;
        end else begin
            rd_active_first <= cfg_active_first;
            rd_run_count <= run_count;
        end
    end
"""

READ_FIRST_UNRESET = """            rd_run_count <= '0;
        end else begin
            rd_run_count <= run_count;
        end
    end

    always_ff @(posedge take_clock)
        rd_active_first <= cfg_active_first;
"""

# Each change: the unit and its replacements, which must each match once
# pend_valid is moved into a register of its own with the same next state and no reset. It is set when the core sees
# the commit in ACKNOWLEDGE, and cleared by an install or the start of a merge.
CHANGES = {
    "pend_valid_unreset": ("config_apply", [
        ("            apply_error <= 1'b0;\n            pend_valid <= 1'b0;\n",
         "            apply_error <= 1'b0;\n"),
        ("            if (install) begin\n                pend_valid <= 1'b0;\n                show_merged <= 1'b0;\n"
         "            end\n",
         "            if (install)\n                show_merged <= 1'b0;\n"),
        ("                        state <= LOAD;\n                        pend_valid <= 1'b0;\n",
         "                        state <= LOAD;\n"),
        ("                        apply_ack <= 1'b0;\n                        pend_valid <= !error;\n",
         "                        apply_ack <= 1'b0;\n"),
        ("    // Lock the pending list from install to read take\n",
         """    always_ff @(posedge clk) begin
        if (state == ACKNOWLEDGE && commit_synced)
            pend_valid <= !error;
        else if (install || start)
            pend_valid <= 1'b0;
    end

    // Lock the pending list from install to read take
"""),
    ]),
    "run22_last_unreset": ("config_apply", [entry_unreset(22, "first_index", "last_index")]),
    "run41_first_unreset": ("config_apply", [entry_unreset(41, "last_index", "first_index")]),
    "read_first_unreset": ("config_apply", [(READ_FIRST_RESET, READ_FIRST_UNRESET)]),
    "run52_late_write": ("config_apply", [
        ("            .enable(busy && write_valid && write_index == 6'(r)),",
         "            .enable(busy && (r == 52 ? !write_valid : write_valid) && write_index == 6'(r)),"),
    ]),

    # The input stage itself, for the miter of its gates in a core reset
    "stage_gates_shut": ("input_stage", []),

    # Changes that the miter must see
    "remainder_fits_inverted": ("config_apply", [
        ("remainder <= fits ? 4'(trial - cfg_depth) : trial[3:0];",
         "remainder <= !fits ? 4'(trial - cfg_depth) : trial[3:0];"),
    ]),
    "plc_start_bit9_stuck": ("config_apply", [
        ("            cfg_plc_start <= stage_plc_start;", "            cfg_plc_start <= stage_plc_start & 13'h1DFF;"),
    ]),
    "next_valid_stuck": ("subcarrier_map", [
        ("    logic        next_valid;\n", "    logic        next_valid;\n    logic        next_valid_held;\n"),
        ("            next_valid <= 1'b0;\n", "            next_valid_held <= 1'b0;\n"),
        ("            next_valid <= base_pointer < rd_run_count;\n",
         "            next_valid_held <= base_pointer < rd_run_count;\n"),
        ("            next_valid <= base_next_valid;\n", "            next_valid_held <= base_next_valid;\n"),
        ("    // restart from the first run at each symbol\n",
         "    assign next_valid = 1'b1;\n\n    // restart from the first run at each symbol\n"),
    ]),
    "stage_entry1_installs_stuck": ("input_stage", [
        ("        entry_1 <= {take_installs, in_sym_start, in_data};",
         "        entry_1 <= {1'b0, in_sym_start, in_data};"),
    ]),
    "read_first_unreset_gate_shut": ("config_apply", [
        (READ_FIRST_RESET, READ_FIRST_UNRESET),
        ("        .enable(install_now || (read_take && locked && !taken_early)),\n        .test_enable(test_enable),",
         "        .enable(install_now || (read_take && locked && !taken_early)),\n        .test_enable(1'b0),"),
    ]),
}


def main():
    name, miter, output = sys.argv[1:4]
    unit, replacements = CHANGES[name]
    parts = []
    for module in UNITS:
        text = open(f"rtl/{module}.sv").read()
        if module == unit:
            for old, new in replacements:
                if text.count(old) != 1:
                    sys.exit(f"{name}: {module}.sv holds {text.count(old)} copies of the text to change")
                text = text.replace(old, new)
        parts.append(text.replace(f"module {module} (", f"module {module}_changed ("))

    # Copy the path with the changed units
    text = open(miter).read()
    path = text[text.index("module apply_path ("):]
    path = path[:path.index("endmodule") + len("endmodule")]
    path = path.replace("module apply_path (", "module apply_path_changed (")
    for module in UNITS:
        path = path.replace(f"    {module} u_", f"    {module}_changed u_")
    parts.append(path)
    open(output, "w").write("\n".join(parts) + "\n")
    print(f"{name}: {'changed copy' if replacements else 'copy'} of {unit} in {output}")


if __name__ == "__main__":
    main()
