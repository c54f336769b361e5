// Register file port activity, set by the probes in the macro models where a bench binds them, and taken by
// the bench every clock.
// Units 0 to 7 are the luma macros L0 to L7, 8 to 15 the alpha macros, 16 to 23 the chroma macro pairs
// C0a and C0b to C7a and C7b, and 24 the output pair O0 and O1.
package fbc_tb_ports;

  localparam int UNITS = 25;
  localparam int OUTPUT_UNIT = 24;
  localparam int MACROS = 34;

  bit read_now[UNITS];
  bit write_now[UNITS];
  int probes = 0;
  string unknown = "";

  // The unit from the macro's instance name, which RTL and netlists both end in NAME.u_macro.
  function automatic int unit_of(input string path);
    int at;
    int first;
    string name;
    at = -1;
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == "u_macro") at = i;
    if (at < 2) return -1;
    first = at - 1;
    while (first > 0 && path[first - 1] != "." && path[first - 1] != "\\") first--;
    name = path.substr(first, at - 2);
    if (name.len() == 2 && name[1] >= "0" && name[1] <= "7") begin
      if (name[0] == "L") return name[1] - "0";
      if (name[0] == "A") return 8 + name[1] - "0";
      if (name[0] == "O" && name[1] <= "1") return OUTPUT_UNIT;
    end
    if (name.len() == 3 && name[0] == "C" && name[1] >= "0" && name[1] <= "7" && (name[2] == "a" || name[2] == "b"))
      return 16 + name[1] - "0";
    return -1;
  endfunction

endpackage
