# Cell models for the LVT, SLVT and RVT flavours, made from the kit's RVT models
# Usage: tclsh cell_models.tcl KIT_VERILOG_DIR OUTPUT_FILE

lassign $argv kit_dir output_file
set sources {
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
}

# The kit ships one Verilog model per cell for the RVT flavour only; the
# function is the same in every flavour, so the modules are renamed.
set out [open $output_file w]
foreach flavour {L SL R} {
  foreach source $sources {
    set file [open $kit_dir/stdcell/$source]
    set text [read $file]
    close $file

    set renamed [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavour" text]
    if {$renamed == 0} {
      error "cell_models: no RVT module names in $source"
    }

    # The clock tree has no delay in simulation, so a flop behind more
    # buffers or a clock gate can take its predecessor's new value. A
    # 20 ps clock-to-output delay on every storage cell keeps the order.
    if {[string match *SEQ* $source]} {
      set delayed [regsub -all {\n\tbuf \((QN?), (int_fwire_IQN?)\);} $text "\n\tbuf #0.02 (\\1, \\2);" text]
      if {$delayed < 20} {
        error "cell_models: only $delayed storage outputs found in $source"
      }
    }

    puts $out "// $source, ASAP7_75t_$flavour"
    puts $out $text
  }
}
close $out
