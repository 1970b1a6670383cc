module gate_probe (
  input logic gclk
);

  import gating_pkg::*;

  string path;

  // The path is read from the probe's own name, which is the same whether the
  // design is hierarchical or flattened with escaped names: the escape and its
  // closing space are dropped, and so are the bench above and the cell below.
  function automatic string gate_path(string name);
    string plain;
    int start;
    plain = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        plain = {plain, string'(name[i])};
      end
    end
    start = 0;
    for (int i = 0; i + 4 <= plain.len(); i++) begin
      if (plain.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    end
    for (int i = plain.len() - 1; i >= start; i--) begin
      if (plain.substr(i, plain.len() - 1) == ".u_cell.u_probe") begin
        return plain.substr(start, i - 1);
      end
    end
    return plain.substr(start, plain.len() - 1);
  endfunction

  initial begin
    path = gate_path($sformatf("%m"));
    traffic_edges[path] = 0;
    idle_edges[path] = 0;
    disabled_edges[path] = 0;
  end

  always @(posedge gclk) begin
    if (phase == TRAFFIC) begin
      traffic_edges[path] = traffic_edges[path] + 1;
    end else if (phase == IDLE) begin
      idle_edges[path] = idle_edges[path] + 1;
    end else if (phase == DISABLED) begin
      disabled_edges[path] = disabled_edges[path] + 1;
    end
  end

endmodule
