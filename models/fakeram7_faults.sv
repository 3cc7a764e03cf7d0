// Planted faults of the macro models

package fakeram7_faults;

  typedef struct {
    string kind;
    int    addr;
    int    position;
    int    second_addr;
    int    second_bit;
  } fault_t;

  typedef fault_t fault_list_t[$];

  // Measure the separator at index, 0 inside a name
  // A simulator may write the dots and brackets of a flattened name as __DOT__, __BRA__ and
  // __KET__, so these count as one separator and not as a name between underscores.
  function automatic int separator_length(string text, int index);
    byte character = text[index];
    if (index + 7 <= text.len()) begin
      string word = text.substr(index, index + 6);
      if (word == "__DOT__" || word == "__BRA__" || word == "__KET__") return 7;
    end
    if ((character >= "a" && character <= "z") || (character >= "A" && character <= "Z")
        || (character >= "0" && character <= "9")) return 0;
    return 1;
  endfunction

  // Cut the shared model's instance off its path
  // Faults are named and reported by the macro, one level above the model that both macros share.
  function automatic string macro_path(string path);
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") return path.substr(0, index - 1);
    end
    return path;
  endfunction

  // Reduce a path to its names, each followed by a dot
  // Netlists escape or flatten the hierarchy, so every character other than a letter or a digit
  // separates names. The instance prefix u is dropped because the sign-off flattening of a
  // netlist adds a second one (u_u_element_banks).
  function automatic string path_key(string path);
    string key = ".";
    int    start = 0;
    int    index = 0;
    int    skip;
    while (index <= path.len()) begin
      skip = index < path.len() ? separator_length(path, index) : 1;
      if (skip == 0) begin
        index++;
      end else begin
        if (index > start && path.substr(start, index - 1) != "u") key = {key, path.substr(start, index - 1), "."};
        index += skip;
        start = index;
      end
    end
    return key;
  endfunction

  // Check that part names this instance
  // The names of part must appear in a row among the path's, whole, so slice 1 never matches slice 11.
  function automatic bit names_instance(string path, string part);
    string key = path_key(path);
    string wanted = path_key(part);
    if (wanted == ".") return 0;
    for (int i = 0; i + wanted.len() <= key.len(); i++) begin
      if (key.substr(i, i + wanted.len() - 1) == wanted) return 1;
    end
    return 0;
  endfunction

  // Collect the faults of one instance
  // They come from +sram_fault (one stuck-at-1 bit) and from each line of the list that
  // +sram_faults names whose first field names this instance.
  function automatic fault_list_t faults_of(string path);
    fault_list_t found;
    fault_t      fault;
    string       target;
    string       list_name;
    string       line;
    int          list_file;

    if ($value$plusargs("sram_fault=%s", target) && names_instance(path, target)) begin
      fault.kind = "stuck1";
      if (!$value$plusargs("sram_fault_addr=%d", fault.addr)) fault.addr = 0;
      if (!$value$plusargs("sram_fault_bit=%d", fault.position)) fault.position = 0;
      fault.second_addr = -1;
      fault.second_bit = -1;
      found.push_back(fault);
    end

    if (!$value$plusargs("sram_faults=%s", list_name)) return found;
    list_file = $fopen({"tests/cases/", list_name, "_faults.txt"}, "r");
    if (list_file == 0) begin
      $error("%s: fault list %s not found", path, list_name);
      return found;
    end
    while (!$feof(list_file)) begin
      line = "";
      if ($fgets(line, list_file) == 0) break;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      fault.second_addr = -1;
      fault.second_bit = -1;
      if ($sscanf(line, "%s %s %d %d", target, fault.kind, fault.addr, fault.position) != 4) begin
        $error("%s: fault list line not understood: %s", path, line);
      end else if (names_instance(path, target)) begin
        if (fault.kind == "couple" && $sscanf(line, "%s %s %d %d %d %d", target, fault.kind, fault.addr,
                                              fault.position, fault.second_addr, fault.second_bit) != 6) begin
          $error("%s: coupling fault needs a victim word and bit: %s", path, line);
        end
        found.push_back(fault);
      end
    end
    $fclose(list_file);
    return found;
  endfunction

endpackage
