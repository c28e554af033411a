-- sizes
const
  FIFO_SIZE: 10;
  WIRE: 2;
  DRIVE_RUN_ON: 1;
  ALIGN_PAIR: 2;
  TX_LATENCY: 1;
  RUN_ON: WIRE + DRIVE_RUN_ON + WIRE;
  THRESHOLD: FIFO_SIZE - RUN_ON - (TX_LATENCY + ALIGN_PAIR);
  HOST_LENGTH: 3;
  DRIVE_LENGTH: FIFO_SIZE + 2;

type
  symbol_t: enum { p_sync, p_x_rdy, p_r_rdy, p_sof, p_data, p_eof, p_wtrm, p_r_ip,
                   p_r_ok, p_r_err, p_hold, p_holda, p_align };

  status_t: enum { status_ok, status_err, status_sync };

  host_state_t: enum { h_idle, h_tx_rdy, h_tx_sof, h_tx_data, h_tx_pause, h_tx_held, h_tx_wtrm,
                       h_rx_wait, h_rx_data, h_rx_status };

  drive_state_t: enum { d_idle, d_tx_rdy, d_tx_sof, d_tx_data, d_tx_held, d_tx_wtrm,
                        d_rx_wait, d_rx_data, d_rx_status, d_escape };

  wire_t: array [1..WIRE] of symbol_t;
  length_t: 0..DRIVE_LENGTH;
  fifo_t: 0..FIFO_SIZE;

var
  -- wires, element WIRE reaches the far pin next
  to_drive: wire_t;
  to_host: wire_t;

  -- adapter link
  host: host_state_t;
  host_pin: symbol_t;
  host_pending: boolean;
  host_sent: length_t;
  host_align: 0..ALIGN_PAIR;
  host_align_used: boolean;
  host_hold: boolean;
  fifo: fifo_t;
  rx_count: length_t;
  rx_bad: boolean;

  -- drive link
  drive: drive_state_t;
  drive_sent: length_t;
  drive_bad: boolean;
  drive_run_on: 0..DRIVE_RUN_ON;
  drive_rx_count: length_t;
  drive_verdict: status_t;
  drive_last: symbol_t;

  -- checker
  status_owed: boolean;

function host_expects(x: symbol_t): boolean;
begin
  if x = p_align | x = p_sync then
    return true;
  endif;
  switch host
  case h_idle:
    return x = p_x_rdy | x = p_r_ok | x = p_r_err;
  case h_tx_rdy:
    return x = p_x_rdy | x = p_r_rdy | x = p_r_ok | x = p_r_err;
  case h_tx_sof, h_tx_data, h_tx_pause, h_tx_held:
    return x = p_r_rdy | x = p_r_ip | x = p_hold | x = p_holda;
  case h_tx_wtrm:
    return x = p_r_rdy | x = p_r_ip | x = p_hold | x = p_holda | x = p_r_ok | x = p_r_err;
  case h_rx_wait:
    return x = p_x_rdy | x = p_sof;
  case h_rx_data:
    return x = p_data | x = p_hold | x = p_holda | x = p_eof;
  case h_rx_status:
    return x = p_wtrm;
  endswitch;
  return false;
end;

function drive_expects(x: symbol_t): boolean;
begin
  if x = p_align | x = p_sync then
    return true;
  endif;
  switch drive
  case d_idle:
    return x = p_x_rdy | x = p_r_ok | x = p_r_err;
  case d_tx_rdy:
    return x = p_x_rdy | x = p_r_rdy | x = p_r_ok | x = p_r_err;
  case d_tx_sof, d_tx_data, d_tx_held:
    return x = p_r_rdy | x = p_r_ip | x = p_hold | x = p_holda;
  case d_tx_wtrm:
    return x = p_r_rdy | x = p_r_ip | x = p_hold | x = p_holda | x = p_r_ok | x = p_r_err;
  case d_rx_wait:
    return x = p_x_rdy | x = p_sof;
  case d_rx_data:
    return x = p_data | x = p_hold | x = p_holda | x = p_eof;
  case d_rx_status:
    return x = p_wtrm;
  case d_escape:
    return true;
  endswitch;
  return false;
end;

procedure host_report(status: status_t);
begin
  assert status_owed "host frame status reported twice";
  assert status = drive_verdict "host frame status differs from the drive's";
  status_owed := false;
  undefine host_sent;
end;

-- one dword time on both links
procedure step(new_frame: boolean; emu_data: boolean; align: boolean; drain: boolean;
               drive_start: boolean; drive_more: boolean; choice: status_t);
var
  at_host: symbol_t;
  at_drive: symbol_t;
  host_next: symbol_t;
  drive_next: symbol_t;
begin
  at_host := to_host[WIRE];
  assert host_expects(at_host) "adapter got a primitive its state does not expect";
  assert drive_expects(to_drive[WIRE]) "drive got a primitive its state does not expect";

  -- an align pair never breaks a primitive run
  at_drive := to_drive[WIRE] = p_align ? drive_last : to_drive[WIRE];
  drive_last := at_drive;

  -- adapter receive side
  if drain & fifo > 0 then
    fifo := fifo - 1;
  endif;
  if new_frame & !host_pending & !status_owed then
    host_pending := true;
  endif;

  -- adapter link state machine
  switch host
  case h_idle:
    if at_host = p_x_rdy then
      if fifo <= THRESHOLD then
        host := h_rx_wait;
      endif;
    elsif host_pending then
      host := h_tx_rdy;
    endif;

  case h_tx_rdy:
    if at_host = p_x_rdy then
      host := h_idle;
    elsif at_host = p_r_rdy then
      assert !status_owed "host frame started before the last one had its status";
      host := h_tx_sof;
      host_sent := 0;
      host_pending := false;
      status_owed := true;
    endif;

  case h_tx_sof, h_tx_data, h_tx_pause, h_tx_held:
    if at_host = p_sync then
      host_report(status_sync);
      host := h_idle;
    elsif at_host = p_hold then
      host := h_tx_held;
    elsif host = h_tx_sof then
      host := h_tx_data;
    elsif host = h_tx_held & at_host != p_hold then
      host := h_tx_data;
    elsif host = h_tx_pause & emu_data then
      host := h_tx_data;
    elsif host = h_tx_data & !emu_data & host_sent = 1 then
      host := h_tx_pause;
    endif;

  case h_tx_wtrm:
    if at_host = p_r_ok then
      host_report(status_ok);
      host := h_idle;
    elsif at_host = p_r_err then
      host_report(status_err);
      host := h_idle;
    elsif at_host = p_sync then
      host_report(status_sync);
      host := h_idle;
    endif;

  case h_rx_wait:
    if at_host = p_sof then
      host := h_rx_data;
      rx_count := 0;
    elsif at_host = p_sync then
      host := h_idle;
    endif;

  case h_rx_data:
    if at_host = p_data then
      assert fifo < FIFO_SIZE "receive fifo overflow";
      fifo := fifo + 1;
      rx_count := rx_count + 1;
    elsif at_host = p_eof then
      assert rx_count = drive_sent "drive frame not delivered whole";
      rx_bad := drive_bad;
      host := h_rx_status;
    elsif at_host = p_sync then
      assert drive = d_escape | drive = d_idle "frame ended by sync without an escape";
      undefine rx_count;
      host := h_idle;
    endif;
    host_hold := fifo >= THRESHOLD;

  case h_rx_status:
    if at_host = p_sync then
      host := h_idle;
      undefine rx_count;
      undefine rx_bad;
    endif;
  endswitch;
  if host != h_rx_data then
    host_hold := false;
  endif;

  -- adapter transmit symbol, one register before the pin
  switch host
  case h_idle:
    host_next := p_sync;
  case h_tx_rdy:
    host_next := p_x_rdy;
  case h_tx_sof:
    host_next := p_sof;
  case h_tx_data:
    if host_sent < HOST_LENGTH & (emu_data | host_sent = 0) then
      host_next := p_data;
      host_sent := host_sent + 1;
    else
      host_next := p_eof;
      host := h_tx_wtrm;
    endif;
  case h_tx_pause:
    host_next := p_hold;
  case h_tx_held:
    host_next := p_holda;
  case h_tx_wtrm:
    host_next := p_wtrm;
  case h_rx_wait:
    host_next := p_r_rdy;
  case h_rx_data:
    if host_hold then
      host_next := p_hold;
    elsif at_host = p_hold then
      host_next := p_holda;
    else
      host_next := p_r_ip;
    endif;
  case h_rx_status:
    host_next := rx_bad ? p_r_err : p_r_ok;
  endswitch;

  -- drive link state machine
  switch drive
  case d_idle:
    if at_drive = p_x_rdy then
      drive := d_rx_wait;
    elsif drive_start then
      drive := d_tx_rdy;
    endif;

  case d_tx_rdy:
    if at_drive = p_r_rdy then
      drive := d_tx_sof;
      drive_sent := 0;
      drive_bad := drive_more;
    endif;

  case d_tx_sof:
    drive := d_tx_data;

  case d_tx_data:
    if drive_sent > 0 & choice = status_sync & drive_more & drive_start then
      drive := d_escape;
      undefine drive_sent;
      undefine drive_bad;
      drive_run_on := 0;
    elsif at_drive = p_hold then
      if drive_run_on = DRIVE_RUN_ON | !drive_more then
        drive := d_tx_held;
      else
        drive_run_on := drive_run_on + 1;
      endif;
    else
      drive_run_on := 0;
    endif;

  case d_tx_held:
    if at_drive != p_hold then
      drive := d_tx_data;
      drive_run_on := 0;
    endif;

  case d_tx_wtrm:
    if at_drive = p_r_ok | at_drive = p_r_err then
      assert (at_drive = p_r_err) = drive_bad "adapter answered a drive frame wrongly";
      drive := d_idle;
      undefine drive_sent;
      undefine drive_bad;
    elsif at_drive = p_sync then
      error "adapter escaped a drive frame";
    endif;

  case d_rx_wait:
    if at_drive = p_sof then
      drive := d_rx_data;
      drive_rx_count := 0;
    endif;

  case d_rx_data:
    if at_drive = p_data then
      drive_rx_count := drive_rx_count + 1;
    elsif at_drive = p_eof then
      assert drive_rx_count > 0 "empty host frame";
      drive := d_rx_status;
      drive_verdict := choice;
      undefine drive_rx_count;
    elsif choice = status_sync & drive_more & drive_start then
      drive := d_escape;
      drive_verdict := status_sync;
      undefine drive_rx_count;
    endif;

  case d_rx_status:
    if at_drive = p_sync then
      drive := d_idle;
      undefine drive_verdict;
    endif;

  case d_escape:
    if at_drive = p_sync | at_drive = p_x_rdy then
      drive := d_idle;
      undefine drive_verdict;
    endif;
  endswitch;
  if drive = d_rx_status & drive_verdict = status_sync then
    drive := d_escape;
  endif;

  -- drive transmit symbol
  switch drive
  case d_idle:
    drive_next := p_sync;
  case d_tx_rdy:
    drive_next := p_x_rdy;
  case d_tx_sof:
    drive_next := p_sof;
  case d_tx_data:
    if drive_sent < 2 | (drive_sent < DRIVE_LENGTH & drive_more) then
      drive_next := p_data;
      drive_sent := drive_sent + 1;
    else
      drive_next := p_eof;
      drive := d_tx_wtrm;
      drive_run_on := 0;
    endif;
  case d_tx_held:
    drive_next := p_holda;
  case d_tx_wtrm:
    drive_next := p_wtrm;
  case d_rx_wait:
    drive_next := p_r_rdy;
  case d_rx_data:
    if choice = status_err & !drive_start then
      drive_next := p_hold;
    elsif at_drive = p_hold then
      drive_next := p_holda;
    else
      drive_next := p_r_ip;
    endif;
  case d_rx_status:
    drive_next := drive_verdict = status_ok ? p_r_ok : p_r_err;
  case d_escape:
    drive_next := p_sync;
  endswitch;

  for i := 2 to WIRE do
    to_drive[WIRE + 2 - i] := to_drive[WIRE + 1 - i];
    to_host[WIRE + 2 - i] := to_host[WIRE + 1 - i];
  endfor;

  -- align pair ahead of the adapter's pin
  if host_align > 0 then
    to_drive[1] := p_align;
    host_align := host_align - 1;
  elsif align & !host_align_used & host = h_rx_data then
    to_drive[1] := p_align;
    host_align := ALIGN_PAIR - 1;
    host_align_used := true;
  else
    to_drive[1] := host_pin;
  endif;
  host_pin := host_next;
  if host = h_idle then
    host_align_used := false;
  endif;
  to_host[1] := drive_next;
end;

startstate
begin
  for i: 1..WIRE do
    to_drive[i] := p_sync;
    to_host[i] := p_sync;
  endfor;
  host := h_idle;
  host_pin := p_sync;
  host_pending := false;
  undefine host_sent;
  host_align := 0;
  host_align_used := false;
  host_hold := false;
  fifo := 0;
  undefine rx_count;
  undefine rx_bad;
  drive := d_idle;
  undefine drive_sent;
  undefine drive_bad;
  drive_run_on := 0;
  drive_last := p_sync;
  undefine drive_rx_count;
  undefine drive_verdict;
  status_owed := false;
end;

ruleset new_frame: boolean; emu_data: boolean; align: boolean; drain: boolean;
        drive_start: boolean; drive_more: boolean; choice: status_t do
  rule "dword"
    true
  ==>
  begin
    step(new_frame, emu_data, align, drain, drive_start, drive_more, choice);
  end;
end;

invariant "fifo within size"
  fifo <= FIFO_SIZE;

liveness "link returns to idle"
  host = h_idle & drive = d_idle & !host_pending & !status_owed & fifo = 0;
