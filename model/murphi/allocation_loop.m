-- Switch tile allocation and credit loop

-- Two inputs share one output with two VCs. Each rule firing is one cycle of
-- core_clk, so every register below changes in one step. An input VC keeps
-- its VC number at the output.

const
  DEPTH: 2;
  TURNAROUND: 3;
  SEQUENCE: 1;
  FREE_BESIDE_GRANT: true;

type
  Input: 0..1;
  VcId: 0..1;
  Count: 0..DEPTH;
  Sequence: 0..SEQUENCE-1;
  Choice: 0..4;
  Owner: 0..2;

  Flit: record
    vc: VcId;
    head: boolean;
    tail: boolean;
    sequence: Sequence;
    source: Input;
  end;

  Slot: record
    valid: boolean;
    flit: Flit;
  end;

  CreditSlot: record
    valid: boolean;
    vc: VcId;
  end;

  InputVc: record
    entries: array [0..DEPTH-1] of Flit;
    count: Count;
    holds: boolean;
  end;

var
  -- input units
  flit_register: array [Input] of Slot;
  input_vc: array [Input] of array [VcId] of InputVc;
  input_pointer: array [Input] of VcId;

  -- output state read by the allocator
  counter: array [VcId] of Count;
  available: array [VcId] of boolean;
  free: array [VcId] of boolean;
  free_late: array [VcId] of boolean;
  output_pointer: Input;
  credit_register: CreditSlot;

  -- stages behind the grant
  read_stage: Slot;
  crossbar_stage: Slot;
  flit_out: Slot;
  credit_out: array [Input] of CreditSlot;

  -- link partners
  partner_line: array [0..TURNAROUND-1] of CreditSlot;
  partner_fill: array [VcId] of Count;
  source_counter: array [Input] of array [VcId] of Count;
  source_open: array [Input] of array [VcId] of boolean;
  source_sequence: array [Input] of array [VcId] of Sequence;

  -- checker state
  owner: array [VcId] of Owner;
  sink_owner: array [VcId] of Owner;
  sink_sequence: array [Input] of array [VcId] of Sequence;
  last_grant: CreditSlot;
  last_grant_input: Input;
  back_to_back: boolean;
  collided: boolean;

function ready(i: Input; v: VcId): boolean;
begin
  if input_vc[i][v].count = 0 then return false; endif;
  if input_vc[i][v].holds then return available[v]; endif;
  return free[v] & available[v];
end;

procedure clear_slot(var slot: Slot);
begin
  slot.valid := false;
  undefine slot.flit;
end;

procedure clear_credit(var slot: CreditSlot);
begin
  slot.valid := false;
  undefine slot.vc;
end;

startstate
begin
  for i: Input do
    clear_slot(flit_register[i]);
    input_pointer[i] := 0;
    clear_credit(credit_out[i]);
    for v: VcId do
      undefine input_vc[i][v].entries;
      input_vc[i][v].count := 0;
      input_vc[i][v].holds := false;
      source_counter[i][v] := DEPTH;
      source_open[i][v] := false;
      source_sequence[i][v] := 0;
      sink_sequence[i][v] := 0;
    endfor;
  endfor;
  for v: VcId do
    counter[v] := DEPTH;
    available[v] := true;
    free[v] := true;
    free_late[v] := true;
    owner[v] := 2;
    sink_owner[v] := 2;
    partner_fill[v] := 0;
  endfor;
  output_pointer := 0;
  clear_credit(credit_register);
  clear_slot(read_stage);
  clear_slot(crossbar_stage);
  clear_slot(flit_out);
  for k: 0..TURNAROUND-1 do clear_credit(partner_line[k]); endfor;
  clear_credit(last_grant);
  undefine last_grant_input;
  back_to_back := false;
  collided := false;
end;

-- Choice 0 sends nothing, 1 to 4 send on VC (c - 1) / 2 with the tail set
-- when (c - 1) is odd. Input 1 sends single-flit packets on VC 0 only, to
-- keep the state count down while its heads still meet those of input 0.
ruleset choice0: Choice; choice1: 0..1 do
  rule "cycle"
    (choice0 = 0 | source_counter[0][(choice0 - 1) / 2] > 0)
    & (choice1 = 0 | source_counter[1][(choice1 - 1) / 2] > 0)
  ==>
  var choice: array [Input] of Choice;
  var wanted: array [Input] of boolean;
  var pick: array [Input] of VcId;
  var winner: Input;
  var granted: boolean;
  var sent: Flit;
  var seen: Flit;
  var v: VcId;
  var counter_next: array [VcId] of 0..DEPTH + 1;
  var flit_in: array [Input] of Slot;
  var credit_in: CreditSlot;
  var credit_seen: array [Input] of CreditSlot;
  begin
    choice[0] := choice0;
    choice[1] := choice1 * 2;

    -- drive the input links
    for i: Input do
      if choice[i] = 0 then
        clear_slot(flit_in[i]);
      else
        v := (choice[i] - 1) / 2;
        flit_in[i].valid := true;
        flit_in[i].flit.vc := v;
        flit_in[i].flit.head := !source_open[i][v];
        flit_in[i].flit.tail := (choice[i] - 1) % 2 = 1;
        flit_in[i].flit.sequence := source_sequence[i][v];
        flit_in[i].flit.source := i;
        source_counter[i][v] := source_counter[i][v] - 1;
        source_open[i][v] := !flit_in[i].flit.tail;
        source_sequence[i][v] := (source_sequence[i][v] + 1) % SEQUENCE;
      endif;
    endfor;
    credit_in := partner_line[0];
    credit_seen := credit_out;

    -- input stage
    for i: Input do
      wanted[i] := false;
      undefine pick[i];
      for step: 0..1 do
        v := (input_pointer[i] + step) % 2;
        if !wanted[i] & ready(i, v) then
          wanted[i] := true;
          pick[i] := v;
        endif;
      endfor;
    endfor;

    -- output stage
    granted := false;
    undefine winner;
    for step: 0..1 do
      if !granted & wanted[(output_pointer + step) % 2] then
        granted := true;
        winner := (output_pointer + step) % 2;
      endif;
    endfor;

    -- note two heads that want one output VC
    if wanted[0] & wanted[1] then
      if pick[0] = pick[1] & !input_vc[0][pick[0]].holds & !input_vc[1][pick[1]].holds then
        collided := true;
      endif;
    endif;

    -- grant, with the next-state bits computed beside it
    for u: VcId do counter_next[u] := counter[u]; endfor;
    clear_credit(credit_out[0]);
    clear_credit(credit_out[1]);
    back_to_back := false;
    undefine sent;
    if granted then
      v := pick[winner];
      sent := input_vc[winner][v].entries[0];
      assert counter[v] > 0 "flit granted without a credit";
      if sent.head then
        assert owner[v] = 2 "output VC granted twice";
        owner[v] := winner;
        input_vc[winner][v].holds := true;
      else
        assert owner[v] = winner "body flit on a VC it does not hold";
      endif;
      if sent.tail then
        owner[v] := 2;
        input_vc[winner][v].holds := false;
      endif;
      counter_next[v] := counter_next[v] - 1;
      for k: 0..DEPTH-2 do
        if k + 1 < input_vc[winner][v].count then
          input_vc[winner][v].entries[k] := input_vc[winner][v].entries[k + 1];
        endif;
      endfor;
      input_vc[winner][v].count := input_vc[winner][v].count - 1;
      undefine input_vc[winner][v].entries[input_vc[winner][v].count];
      credit_out[winner].valid := true;
      credit_out[winner].vc := v;
      input_pointer[winner] := (v + 1) % 2;
      output_pointer := (winner + 1) % 2;
      back_to_back := last_grant.valid & last_grant.vc = v & last_grant_input = winner;
      last_grant.valid := true;
      last_grant.vc := v;
      last_grant_input := winner;
    else
      clear_credit(last_grant);
      undefine last_grant_input;
    endif;

    -- apply the credit held in the input register since the last cycle
    if credit_register.valid then
      counter_next[credit_register.vc] := counter_next[credit_register.vc] + 1;
      if counter_next[credit_register.vc] > DEPTH then error "credit counter overflow"; endif;
    endif;
    for u: VcId do
      counter[u] := counter_next[u];
      available[u] := counter_next[u] > 0;
      if FREE_BESIDE_GRANT then
        free[u] := owner[u] = 2;
      else
        free[u] := free_late[u];
        free_late[u] := owner[u] = 2;
      endif;
    endfor;
    credit_register := credit_in;

    -- partner takes the flit on flit_out and returns its credit later
    if credit_in.valid then
      partner_fill[credit_in.vc] := partner_fill[credit_in.vc] - 1;
    endif;
    for k: 0..TURNAROUND-2 do partner_line[k] := partner_line[k + 1]; endfor;
    clear_credit(partner_line[TURNAROUND - 1]);
    if flit_out.valid then
      seen := flit_out.flit;
      if partner_fill[seen.vc] = DEPTH then error "partner buffer overflow"; endif;
      partner_fill[seen.vc] := partner_fill[seen.vc] + 1;
      partner_line[TURNAROUND - 1].valid := true;
      partner_line[TURNAROUND - 1].vc := seen.vc;
      if seen.sequence != sink_sequence[seen.source][seen.vc] then error "flits of one VC out of order"; endif;
      sink_sequence[seen.source][seen.vc] := (seen.sequence + 1) % SEQUENCE;
      if seen.head then
        if sink_owner[seen.vc] != 2 then error "head inside an open packet"; endif;
      else
        if sink_owner[seen.vc] != seen.source then error "packets interleaved on one VC"; endif;
      endif;
      if seen.tail then sink_owner[seen.vc] := 2; else sink_owner[seen.vc] := seen.source; endif;
    endif;

    -- read, crossbar and output registers
    flit_out := crossbar_stage;
    crossbar_stage := read_stage;
    if granted then
      read_stage.valid := true;
      read_stage.flit := sent;
    else
      clear_slot(read_stage);
    endif;

    -- sources count the credits on credit_out
    for i: Input do
      if credit_seen[i].valid then
        if source_counter[i][credit_seen[i].vc] = DEPTH then error "source credit overflow"; endif;
        source_counter[i][credit_seen[i].vc] := source_counter[i][credit_seen[i].vc] + 1;
      endif;
    endfor;

    -- buffer write from the input register
    for i: Input do
      if flit_register[i].valid then
        v := flit_register[i].flit.vc;
        if input_vc[i][v].count = DEPTH then error "input buffer overflow"; endif;
        input_vc[i][v].entries[input_vc[i][v].count] := flit_register[i].flit;
        input_vc[i][v].count := input_vc[i][v].count + 1;
      endif;
      flit_register[i] := flit_in[i];
    endfor;
  end;
endruleset;

invariant "credit available bit matches its counter"
  forall v: VcId do available[v] = (counter[v] > 0) endforall;

invariant "downstream entries accounted"
  forall v: VcId do
    counter[v] + partner_fill[v]
    + (credit_register.valid & credit_register.vc = v ? 1 : 0)
    + (read_stage.valid & read_stage.flit.vc = v ? 1 : 0)
    + (crossbar_stage.valid & crossbar_stage.flit.vc = v ? 1 : 0)
    + (flit_out.valid & flit_out.flit.vc = v ? 1 : 0)
    = DEPTH
  endforall;

cover "one VC sends back to back"
  back_to_back;

cover "two heads want one output VC"
  collided;

