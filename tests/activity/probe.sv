// Activity probe of the workload run: load, gate and enable counts per clock cycle
`timescale 1ns/1ps

package pdaf_activity_pkg;

  string top = "";
  longint unsigned cycles[string];

  function automatic string parent(string path);
    int last = -1;
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".")
        last = i;
    return last < 0 ? "" : path.substr(0, last - 1);
  endfunction

  // path below pdaf_top
  function automatic string relative(string path);
    if (top.len() > 0 && path.len() > top.len() && path.substr(0, top.len() - 1) == top)
      return path.substr(top.len() + 1, path.len() - 1);
    return path;
  endfunction

  // clock domain of a unit, by the first level of its path
  function automatic string clock_of(string path);
    string unit = path;
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".") begin
        unit = path.substr(0, i - 1);
        break;
      end
    case (unit)
      "u_input", "u_snap_rd", "u_rst_rd", "u_occ_rd": return "clk_rd";
      "u_regs", "u_rst_reg", "u_clk_reg_mux":         return "clk_reg";
      default:                                        return "clk_core";
    endcase
  endfunction

  function automatic void report(string clock, string owner, string item, longint unsigned loads);
    string name = owner.len() > 0 ? {owner, ".", item} : item;
    if (clock.len() == 0)
      clock = clock_of(name);
    if (!cycles.exists(clock) || cycles[clock] == 0)
      $display("ACTIVITY ERROR no cycles counted on %s for %s", clock, name);
    else
      $display("ACTIVITY %s %s %0d %0d", clock, name, loads, cycles[clock]);
  endfunction

endpackage

// Bound into pdaf_top on the clock ports. The bench starts in reset with no
// edge on it, so each OCC's gate enable takes its reset value only at the first
// clock edge, which reaches the OCC's own flops but not the core behind the gate.
// Counting at the ports keeps every item within its total.
module pdaf_activity_clocks (
  input logic clk_core,
  input logic clk_rd,
  input logic clk_reg
);

  initial pdaf_activity_pkg::top = pdaf_activity_pkg::parent($sformatf("%m"));

  always @(posedge clk_core) pdaf_activity_pkg::cycles["clk_core"]++;
  always @(posedge clk_rd) pdaf_activity_pkg::cycles["clk_rd"]++;
  always @(posedge clk_reg) pdaf_activity_pkg::cycles["clk_reg"]++;

endmodule

// One item: rising edges of the clock that clocks it, at which the load is
// true. The probe reads the values from before the edge, as the flops do.
// CLOCK names the domain where the unit's own does not apply.
module pdaf_activity_count #(
  parameter string ITEM = "",
  parameter string CLOCK = ""
) (
  input logic clock,
  input logic load
);

  string owner;
  longint unsigned loads = 0;

  initial owner = pdaf_activity_pkg::parent($sformatf("%m"));

  always @(posedge clock)
    if (load)
      loads++;

  final pdaf_activity_pkg::report(CLOCK, pdaf_activity_pkg::relative(owner), ITEM, loads);

endmodule

// Bound into pdaf_correlate: the lane group registers, one gated clock per
// group and no enable behind it.
module pdaf_activity_groups #(
  parameter int GROUPS = 1
) (
  input logic [GROUPS-1:0] group_clock
);

  string owner;

  initial owner = pdaf_activity_pkg::parent($sformatf("%m"));

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    longint unsigned loads = 0;

    always @(posedge group_clock[group])
      loads++;

    final begin
      pdaf_activity_pkg::report("", pdaf_activity_pkg::relative(owner), $sformatf("g_group[%0d].left_copy", group), loads);
      pdaf_activity_pkg::report("", pdaf_activity_pkg::relative(owner), $sformatf("g_group[%0d].restart", group), loads);
      pdaf_activity_pkg::report("", pdaf_activity_pkg::relative(owner), $sformatf("g_group[%0d].capture", group), loads);
      pdaf_activity_pkg::report("", pdaf_activity_pkg::relative(owner), $sformatf("g_group[%0d].shift", group), loads);
    end
  end

endmodule
