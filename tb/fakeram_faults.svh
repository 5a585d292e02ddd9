// Macro model fault hooks

`ifndef FAKERAM_FAULTS_SVH
`define FAKERAM_FAULTS_SVH

package fakeram_faults;

  // Macro places
  localparam int DATA0 = 0;
  localparam int DATA1 = 1;
  localparam int CHECK = 2;
  localparam int CONTEXT_RAM = 12;
  localparam int TAG_MAP = 13;
  localparam int PLACES = 14;

  // Fault kinds
  localparam int STORED = 1;
  localparam int NEXT_READ = 2;
  localparam int STUCK_AT_0 = 3;
  localparam int STUCK_AT_1 = 4;

  typedef struct {
    int place;
    int kind;
    int address;
    int position;
  } fault_t;

  // Models found and their writes
  int models_found [PLACES] = '{default: 0};
  int writes [PLACES] = '{default: 0};
  int last_write_address [PLACES] = '{default: -1};

  // Faults waiting for their model, and those it has applied
  fault_t armed [$];
  int applied [PLACES] = '{default: 0};

  // Stuck bits stay until released, and count the reads of their words
  fault_t stuck [$];
  int stuck_reads [PLACES] = '{default: 0};

  function automatic int staging_place(int bank, int macro);
    return 3 * bank + macro;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Place of a model from its own instance path, or -1
  // Netlists keep the RTL's instance names as escaped identifiers, so the
  // same names are found in RTL, synthesized and final netlists.
  function automatic int place_of(string path);
    int bank;
    if (contains(path, "u_context_ram"))
      return CONTEXT_RAM;
    if (contains(path, "u_tag_map"))
      return TAG_MAP;
    bank = -1;
    for (int i = 0; i + 4 < path.len(); i++)
      if (path.substr(i, i + 3) == "bank" && path.getc(i + 4) >= 8'h30 && path.getc(i + 4) <= 8'h33)
        bank = int'(path.getc(i + 4)) - 8'h30;
    if (bank < 0)
      return -1;
    if (contains(path, "u_data0"))
      return staging_place(bank, DATA0);
    if (contains(path, "u_data1"))
      return staging_place(bank, DATA1);
    if (contains(path, "u_check"))
      return staging_place(bank, CHECK);
    return -1;
  endfunction

  function automatic void arm(int place, int kind, int address, int position);
    fault_t fault;
    fault.place = place;
    fault.kind = kind;
    fault.address = address;
    fault.position = position;
    armed.push_back(fault);
  endfunction

  function automatic int armed_count();
    return armed.size();
  endfunction

  function automatic int applied_count();
    int total;
    total = 0;
    foreach (applied[p])
      total += applied[p];
    return total;
  endfunction

  // Take the oldest stored fault of a place
  function automatic bit take_stored(int place, output int address, output int position);
    foreach (armed[i])
      if (armed[i].place == place && armed[i].kind == STORED) begin
        address = armed[i].address;
        position = armed[i].position;
        armed.delete(i);
        applied[place]++;
        return 1'b1;
      end
    address = 0;
    position = 0;
    return 1'b0;
  endfunction

  // Take the oldest read fault of a place at one address, or -1
  function automatic int take_read(int place, int address);
    int position;
    foreach (armed[i])
      if (armed[i].place == place && armed[i].kind == NEXT_READ && armed[i].address == address) begin
        position = armed[i].position;
        armed.delete(i);
        applied[place]++;
        return position;
      end
    return -1;
  endfunction

  function automatic void stick(int place, bit value, int address, int position);
    fault_t fault;
    fault.place = place;
    fault.kind = value ? STUCK_AT_1 : STUCK_AT_0;
    fault.address = address;
    fault.position = position;
    stuck.push_back(fault);
  endfunction

  function automatic void release_stuck();
    stuck.delete();
  endfunction

  // Mask and value of the stuck bits of a place at one address
  function automatic void stuck_bits(int place, int address, output logic [127:0] mask, output logic [127:0] value);
    mask = '0;
    value = '0;
    foreach (stuck[i])
      if (stuck[i].place == place && stuck[i].address == address) begin
        mask[stuck[i].position] = 1'b1;
        value[stuck[i].position] = stuck[i].kind == STUCK_AT_1;
        stuck_reads[place]++;
      end
  endfunction

endpackage

`endif
