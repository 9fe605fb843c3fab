"""Equal power-up state for the original and mutated copies in a harness."""

import sys

from pyosys import libyosys as ys


# Run as: yosys -y share_init.py -- DESIGN.il ORIGINAL MUTANT OUT.il
def main(source, original, mutant, target):
    design = ys.Design()
    ys.run_pass("read_rtlil %s" % source, design)
    for module in design.selected_whole_modules_warn():

        # Pair every register bit of the mutant with the same bit of the original
        mutant_bits = ys.SigSpec()
        original_bits = ys.SigSpec()
        counts = {original: 0, mutant: 0}
        for cell in module.cells_.values():
            if not cell.hasPort(ys.IdString("\\Q")):
                continue
            for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
                if bit.wire is None:
                    continue
                name = bit.wire.name.str()
                for prefix in counts:
                    if name.startswith("\\" + prefix + "."):
                        counts[prefix] += 1
                if not name.startswith("\\" + mutant + "."):
                    continue
                partner = module.wire(ys.IdString("\\" + original + name[len(mutant) + 1:]))
                if partner is None or partner.width != bit.wire.width:
                    sys.exit("register %s has no partner in %s" % (name, original))
                mutant_bits.append(ys.SigSpec(bit.wire, bit.offset, 1))
                original_bits.append(ys.SigSpec(partner, bit.offset, 1))
        if counts[original] != counts[mutant] or counts[mutant] == 0:
            sys.exit("%s has %d register bits and %s has %d" %
                     (original, counts[original], mutant, counts[mutant]))

        # Assume the pairs equal in the first cycle only
        same = module.Eq(ys.IdString("$share_init$same"), mutant_bits, original_bits)
        first = module.Initstate(ys.IdString("$share_init$first"))
        later = module.Not(ys.IdString("$share_init$later"), first)
        holds = module.LogicOr(ys.IdString("$share_init$holds"), later, same)
        module.addAssume(ys.IdString("$share_init$assume"), holds, ys.SigSpec(ys.State.S1, 1))
        print("share_init: %d register bits of %s start equal to %s" %
              (counts[mutant], mutant, original))

    ys.run_pass("write_rtlil %s" % target, design)


if __name__ == "__main__":
    main(*sys.argv[1:5])
