# deliberate test bug: the clock gate of each OCC in the final netlist becomes a plain AND of the clock and the enable, so a gate change cuts a pulse.
/ \\u_occ_\(rx\|sys\)\/u_gate\/u_icg  (/,/;$/ {
  s/ICGx[0-9A-Za-z]*_ASAP7_75t_R /AND2x2_ASAP7_75t_R /
  s/\.ENA(/.A(/
  s/\.CLK(/.B(/
  s/\.GCLK(/.Y(/
  /^ *\.SE(/d
}
