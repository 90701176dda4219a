import pathlib
import sys

# DAMAGES
# Each bad case changes one stretch of one stepping-C file, which must occur exactly once.
DAMAGES = {
    'sram_64x256_gate_on_write': (
        'vlu_sram_64x256.sv', '.enable  (enable),', '.enable  (write),',
        'the macro clock opens on the write alone'),
    'sram_64x21_gate_on_write': (
        'vlu_sram_64x21.sv', '.enable  (enable),', '.enable  (write),',
        'the macro clock opens on the write alone'),
    'sram_64x28_gate_on_write': (
        'vlu_sram_64x28.sv', '.enable  (enable),', '.enable  (write),',
        'the macro clock opens on the write alone'),
    'sram_32x46_gate_on_write': (
        'vlu_sram_32x46.sv', '.enable  (enable),', '.enable  (write),',
        'the macro clock opens on the write alone'),
    'sram_128x64_read_gate_on_write_enable': (
        'vlu_sram_128x64.sv', '.enable  (read),', '.enable  (write_clock_enable),',
        'the read clock opens on the write clock enable'),
    'sram_128x64_write_gate_on_read': (
        'vlu_sram_128x64.sv', '.enable  (write_clock_enable),', '.enable  (read),',
        'the write clock opens on the read'),
    'line_buffer_enable_masked_by_flush': (
        'vlu_line_buffer.sv', 'line_bank_write_clock_enable[bank] = input_valid;',
        'line_bank_write_clock_enable[bank] = input_valid && !flush;',
        'the write clock enable is dropped in a flush cycle'),
    'line_buffer_enable_unregistered': (
        'vlu_line_buffer.sv', 'line_bank_write_clock_enable[bank] = input_valid;',
        'line_bank_write_clock_enable[bank] = line_valid;',
        'the write clock enable is the line return of the cycle, not the registered one'),
    'extract_touched_from_narrow_choice': (
        'vlu_extract.sv', 'if (allow[1][i]) begin', 'if (allow[0][i]) begin',
        'the banks read are those of the choice that stays in line L'),
    'extract_touched_without_last_lane': (
        'vlu_extract.sv', 'for (int i = 0; i < LANES; i++) begin\n      if (allow[1][i]) begin',
        'for (int i = 0; i < LANES - 1; i++) begin\n      if (allow[1][i]) begin',
        'the last lane reads no bank'),
}


def damage(case, source, target):
    name, old, new, what = DAMAGES[case]
    text = pathlib.Path(source).read_text()
    count = text.count(old)
    if count != 1:
        raise ValueError(f'{source} holds {count} copies of the text to damage for {case}, not one')
    pathlib.Path(target).write_text(text.replace(old, new))
    return what


if __name__ == '__main__':
    case, source, target = sys.argv[1:4]
    try:
        print(f'{case}: {damage(case, source, target)}')
    except ValueError as error:
        sys.exit(str(error))
