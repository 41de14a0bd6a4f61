# Register names in the package and REG_VERSION of release 2.3

The RTL package now names every register field that the host program uses, PORT_STATISTICS_LOST
(0x140) and the flash commands and layout. The register file, the flash programmer and the statistics
unit decode with these names where they used literals before, and the top level takes REG_VERSION from
VERSION_FIELD_UPGRADE (0x0002_0301) and VERSION_RELEASE1 (0x0001_0300). PORT_STATISTICS_LOST was decoded
as the error count base plus 16 words, which is the same word 0x50.

`make synth` (field upgrade) was run on three trees with `BUILD` outside the checkout: the parent
commit 7b6d106, the changed tree, and the changed tree with the two version constants set back to
0x0002_0201 and 0x0001_0000.

| Cell | 7b6d106 | names only | names and REG_VERSION |
|---|---|---|---|
| LUT4 | 40,958 | 40,958 | 41,462 |
| PFUMX | 5,186 | 5,186 | 5,505 |
| L6MUX21 | 369 | 369 | 389 |
| CCU2C | 5,979 | 5,979 | 5,980 |
| TRELLIS_FF | 41,793 | 41,793 | 41,793 |
| DP16KD | 99 | 99 | 99 |

With the names alone the netlist is the same as before. Every cell keeps its name, type, parameters
and connections, and only the source line attributes differ. The version value alone moves 504 LUT4
and 319 PFUMX. It sets one more constant bit (bit 8) in the register file's read multiplexer, and the
rest of the change is in how synthesis maps the flattened design, which was not traced cell by cell.
The flip-flops and block RAMs do not move.

The release 1.0 configuration (`FIELD_UPGRADE=0`) was synthesized on 7b6d106 and on the names-only
tree. Both give 37,353 LUT4, 4,802 PFUMX, 389 L6MUX21, 5,628 CCU2C, 39,013 TRELLIS_FF and 99 DP16KD,
with the same cells and connections. The release 1.0 configuration with its new version 0x0001_0300
was not synthesized.

Because the new version moves the placement, the closure runs of release 2.3 must start from this
commit or a later one.
