# Mutants of the lines that ECO 1 changes. Each replaces one text that must
# occur exactly once in the patched file.

[[mutant]]
id = "read_stuck0"
file = "rtl/csx_regs.sv"
from = "8'h01: read_value = {29'd0, reg_box_only, reg_max_depth};"
to = "8'h01: read_value = {29'd0, 1'b0, reg_max_depth};"

[[mutant]]
id = "read_stuck1"
file = "rtl/csx_regs.sv"
from = "8'h01: read_value = {29'd0, reg_box_only, reg_max_depth};"
to = "8'h01: read_value = {29'd0, 1'b1, reg_max_depth};"

[[mutant]]
id = "read_inverted"
file = "rtl/csx_regs.sv"
from = "8'h01: read_value = {29'd0, reg_box_only, reg_max_depth};"
to = "8'h01: read_value = {29'd0, ~reg_box_only, reg_max_depth};"

[[mutant]]
id = "register_reset_1"
file = "rtl/csx_regs.sv"
from = "reg_box_only <= 1'b0;"
to = "reg_box_only <= 1'b1;"

[[mutant]]
id = "register_reset_lost"
file = "rtl/csx_regs.sv"
from = "            reg_box_only <= 1'b0;\n"
to = ""

[[mutant]]
id = "write_stuck0"
file = "rtl/csx_regs.sv"
from = "reg_box_only <= cfg_wdata[2];"
to = "reg_box_only <= 1'b0;"

[[mutant]]
id = "write_stuck1"
file = "rtl/csx_regs.sv"
from = "reg_box_only <= cfg_wdata[2];"
to = "reg_box_only <= 1'b1;"

[[mutant]]
id = "write_inverted"
file = "rtl/csx_regs.sv"
from = "reg_box_only <= cfg_wdata[2];"
to = "reg_box_only <= ~cfg_wdata[2];"

[[mutant]]
id = "write_bit3"
file = "rtl/csx_regs.sv"
from = "reg_box_only <= cfg_wdata[2];"
to = "reg_box_only <= cfg_wdata[3];"

[[mutant]]
id = "held_stuck0"
file = "rtl/csx_regs.sv"
from = "ctrl_held <= {reg_box_only, reg_max_depth, reg_tol};"
to = "ctrl_held <= {1'b0, reg_max_depth, reg_tol};"

[[mutant]]
id = "held_stuck1"
file = "rtl/csx_regs.sv"
from = "ctrl_held <= {reg_box_only, reg_max_depth, reg_tol};"
to = "ctrl_held <= {1'b1, reg_max_depth, reg_tol};"

[[mutant]]
id = "held_inverted"
file = "rtl/csx_regs.sv"
from = "ctrl_held <= {reg_box_only, reg_max_depth, reg_tol};"
to = "ctrl_held <= {~reg_box_only, reg_max_depth, reg_tol};"

[[mutant]]
id = "copy_reset_1"
proved_by = "copy_reset.sby, task reset_1"
file = "rtl/csx_regs.sv"
from = "            max_depth <= 2'd3;\n            box_only <= 1'b0;\n"
to = "            max_depth <= 2'd3;\n            box_only <= 1'b1;\n"

[[mutant]]
id = "copy_reset_lost"
proved_by = "copy_reset.sby, task reset_lost"
file = "rtl/csx_regs.sv"
from = "            max_depth <= 2'd3;\n            box_only <= 1'b0;\n"
to = "            max_depth <= 2'd3;\n"

[[mutant]]
id = "copy_stuck0"
file = "rtl/csx_regs.sv"
from = "box_only <= ctrl_held[34];"
to = "box_only <= 1'b0;"

[[mutant]]
id = "copy_stuck1"
file = "rtl/csx_regs.sv"
from = "box_only <= ctrl_held[34];"
to = "box_only <= 1'b1;"

[[mutant]]
id = "copy_inverted"
file = "rtl/csx_regs.sv"
from = "box_only <= ctrl_held[34];"
to = "box_only <= ~ctrl_held[34];"

[[mutant]]
id = "copy_bit33"
file = "rtl/csx_regs.sv"
from = "box_only <= ctrl_held[34];"
to = "box_only <= ctrl_held[33];"

[[mutant]]
id = "mode_and"
file = "rtl/csx_issue.sv"
from = "out_mode <= s1_mode | box_only;"
to = "out_mode <= s1_mode & box_only;"

[[mutant]]
id = "mode_xor"
file = "rtl/csx_issue.sv"
from = "out_mode <= s1_mode | box_only;"
to = "out_mode <= s1_mode ^ box_only;"

[[mutant]]
id = "mode_curve_only"
file = "rtl/csx_issue.sv"
from = "out_mode <= s1_mode | box_only;"
to = "out_mode <= s1_mode;"

[[mutant]]
id = "mode_box_inverted"
file = "rtl/csx_issue.sv"
from = "out_mode <= s1_mode | box_only;"
to = "out_mode <= s1_mode | ~box_only;"

[[mutant]]
id = "issue_tied0"
file = "rtl/csx.sv"
from = ".box_only         (box_only),"
to = ".box_only         (1'b0),"

[[mutant]]
id = "issue_tied1"
file = "rtl/csx.sv"
from = ".box_only         (box_only),"
to = ".box_only         (1'b1),"
