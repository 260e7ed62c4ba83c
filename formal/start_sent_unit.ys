plugin -i slang
read_slang @DEFINES@ -I @RTL@ start_sent_unit.sv sg13g2_slgcp_1.v @RTL@/common/dsc_clock_gate.v @RTL@/part/dsc_bank_grant.v @RTL@/part/dsc_tag_oldest.v @RTL@/part/dsc_sequencer.v dsc_park_store.v --top start_sent_unit
prep -top start_sent_unit
write_rtlil start_sent_unit.il
select -write goals.txt start_sent_unit/t:$check r:FLAVOR=assert %i
