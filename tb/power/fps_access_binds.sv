// ============================================================================
// fps_access_binds.sv
// Access monitors on every memory wrapper
// ============================================================================

// The point memory is single-port, so a cycle with the chip enable and
// without the write enable is a read.
bind fps_ram_256x128 fps_access_monitor #(
  .MASTER ("fakeram_256x128")
) u_access_monitor (
  .clk   (clk),
  .read  (chip_enable & ~macro_write_enable),
  .write (chip_enable & macro_write_enable)
);

bind fps_rf_128x64 fps_access_monitor #(
  .MASTER ("fakeregfile_128x64")
) u_access_monitor (
  .clk   (clk),
  .read  (macro_read_enable),
  .write (macro_write_enable)
);

bind fps_rf_64x64 fps_access_monitor #(
  .MASTER ("fakeregfile_64x64")
) u_access_monitor (
  .clk   (clk),
  .read  (macro_read_enable),
  .write (macro_write_enable)
);
