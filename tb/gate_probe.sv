`timescale 1ns/1ps

module gate_watch_cell (
  input wire gated
);

  int counted_window = -1;
  string cell_name;

  // the cell's name, without the probe's own
  initial begin
    cell_name = $sformatf("%m");
    for (int i = cell_name.len() - 1; i > 0; i--) begin
      if (cell_name[i] == ".") begin
        cell_name = cell_name.substr(0, i - 1);
        break;
      end
    end
    gate_watch::gates++;
  end

  always @(posedge gated) begin
    if (gate_watch::idle) begin
      gate_watch::edges++;
      if (counted_window != gate_watch::window) begin
        counted_window = gate_watch::window;
        gate_watch::open_gates++;
        if (gate_watch::first_open == "")
          gate_watch::first_open = cell_name;
      end
    end
  end

endmodule

// A probe goes into every instance of the kit's clock gate cell. This reaches inside the design, so the file
// belongs to an RTL-only build of the bench. A flattened gate-level netlist keeps no such instance.
bind ICGx1_ASAP7_75t_L gate_watch_cell gate_watch_probe (.gated(GCLK));
