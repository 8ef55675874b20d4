#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BRIDGE = 'rtl/rae_ctl_bridge.sv'
WRITER = 'rtl/rae_pixel_writer.sv'
REVISION = 'rtl/rae_revision.sv'
SEQUENCER = 'rtl/rae_sequencer.sv'
REGISTERS = 'rtl/rae_regfile.sv'
SOURCES = ['rtl', 'tb', 'design.json']

COPY_LINE = "      status_waiting <= stream_waiting;\n"
RESET_LINE = "      status_waiting <= 1'b0;\n"
REFUSAL = "assign last_beat_waiting = s_axis_tvalid & ~s_axis_tready & s_axis_tlast & last_line;"

UNGATED_COPY = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_waiting <= 1'b0;
    end else begin
      status_waiting <= stream_waiting;
    end
  end

endmodule"""

# s_axis_tready is low only on line 127 with s_axis_tlast set, or in the first cycle after the
# core reset, before the bridge publishes anything. Dropping either term of the refusal therefore
# changes no port or register, and these two mutants are expected to survive.
EQUIVALENT = 'the refusal implies it, because s_axis_tready falls only for a last beat on line 127'

RISE = 'assign waiting_rise = waiting_seen ? ~status_waiting : stream_waiting;'
SET = 'assign irq_set = {waiting_rise, stream_event, present};'
UPDATE = 'irq_status <= irq_set | (irq_status & ~irq_clear);'
IRQ = 'irq <= |(irq_status & irq_enable);'
ENABLE = 'irq_enable <= s_axil_wdata[2:0];'
CLEAR = 'irq_clear <= s_axil_wdata[2:0] & {3{s_axil_wstrb[0]}};'
READ = 'AddressIrqStatus: read_value = {29\'d0, irq_status};'


def swap_tie(bit):
    pattern = r'sg13g2_tie(hi|lo)(\s+u_bit%d\s*\(\s*\.L_)(HI|LO)' % bit

    def flipped(match):
        low = match.group(1) == 'hi'
        return 'sg13g2_tie%s%s%s' % ('lo' if low else 'hi', match.group(2), 'LO' if low else 'HI')
    return pattern, flipped


# each edit is (file in the copy, pattern, replacement), and each pattern must match exactly once
MUTANTS = [
    ('WAITING never set', [(BRIDGE, re.escape(COPY_LINE), "      status_waiting <= 1'b0;\n")], None),
    ('WAITING never cleared', [(BRIDGE, re.escape(COPY_LINE), "      status_waiting <= status_waiting | stream_waiting;\n")], None),
    ('WAITING ignoring tlast', [(WRITER, re.escape(REFUSAL), REFUSAL.replace(' & s_axis_tlast', ''))], EQUIVALENT),
    ('WAITING ignoring last_line', [(WRITER, re.escape(REFUSAL), REFUSAL.replace(' & last_line', ''))], EQUIVALENT),
    ('WAITING copied without publish', [(BRIDGE, re.escape(RESET_LINE), ''), (BRIDGE, re.escape(COPY_LINE), ''),
                                        (BRIDGE, r'endmodule', UNGATED_COPY)], None),
] + [('revision bit %d flipped' % bit, [(REVISION,) + swap_tie(bit)], None) for bit in range(8)] + [
    ('IRQ WAITING never set', [(SEQUENCER, re.escape(SET), "assign irq_set = {1'b0, stream_event, present};")], None),
    ('IRQ WAITING set on the level', [(SEQUENCER, re.escape(RISE), 'assign waiting_rise = stream_waiting;')], None),
    ('IRQ WAITING rise without the one-cycle history',
     [(SEQUENCER, re.escape(RISE), 'assign waiting_rise = stream_waiting & ~status_waiting;')], None),
    ('IRQ WAITING never cleared',
     [(SEQUENCER, re.escape(UPDATE), "irq_status <= irq_set | (irq_status & ~{1'b0, irq_clear[1:0]});")], None),
    ('IRQ WAITING cleared without the write',
     [(SEQUENCER, re.escape(UPDATE), "irq_status <= irq_set | (irq_status & ~{1'b1, irq_clear[1:0]});")], None),
    ('IRQ WAITING clear not passed on', [(REGISTERS, re.escape(CLEAR),
                                          "irq_clear <= {1'b0, s_axil_wdata[1:0]} & {3{s_axil_wstrb[0]}};")], None),
    ('IRQ WAITING enable ignored', [(SEQUENCER, re.escape(IRQ), "irq <= |(irq_status & {1'b1, irq_enable[1:0]});")], None),
    ('IRQ WAITING left out of irq', [(SEQUENCER, re.escape(IRQ), 'irq <= |(irq_status[1:0] & irq_enable[1:0]);')], None),
    ('IRQ_ENABLE bit 2 not stored', [(REGISTERS, re.escape(ENABLE), "irq_enable <= {1'b0, s_axil_wdata[1:0]};")], None),
    ('IRQ_STATUS bit 2 read as 0', [(REGISTERS, re.escape(READ),
                                     "AddressIrqStatus: read_value = {29'd0, 1'b0, irq_status[1:0]};")], None),
    ('revision 0x01 restored (bits 0 and 1 flipped back)', [(REVISION,) + swap_tie(0), (REVISION,) + swap_tie(1)], None),
]


# release 3.1: the set-up lock in rae_regfile.sv and revision 0x03 in rae_revision.sv, planted in
# a copy of release 3.1's sources (release 3.0's rtl/ with eco/release_3_1_rtl.patch applied)
LOCK_SET = 'end else if (write_slot && write_word == AddressLock && s_axil_wstrb[0] && s_axil_wdata[0]) begin'
LOCK_RESET = "if (!ctl_rst_n) begin\n      setup_lock <= 1'b0;"
LOCK_READ = "AddressLock: read_value = {31'd0, setup_lock};"
LOCK_CENTRE = 'if (write_word == AddressCentre && !setup_lock) begin'
LOCK_SHIFT = 'if (write_word == AddressShift && !setup_lock) begin'
LOCK_REFUSAL = "assign write_refused = ~status_ready | setup_lock | (s_axil_awaddr[11:10] == 2'd3) | (s_axil_wstrb != 4'hF);"
READ_REFUSAL = 'assign read_refused = ~status_ready;'
CTRL_WRITE = 'if (write_word == AddressCtrl && s_axil_wstrb[0]) begin'
ENABLE_WRITE = 'if (write_word == AddressIrqEnable && s_axil_wstrb[0]) begin'
CLEAR_WRITE = 'if (write_slot && write_word == AddressIrqStatus) begin'
WRITE_RESPONSE = 'bresp_error <= write_window | (write_core & ~core_ready);'
WRITE_CORE = 'assign write_core = (write_word == AddressIrqStatus) |'

# LOCK is neither a window nor a core register, so write_fire and write_slot agree on it
SLOT_EQUIVALENT = 'write_slot differs from write_fire only for window and core addresses, and LOCK is neither'

MUTANTS_3_1 = [
    ('LOCK set by a write of 0', [(REGISTERS, re.escape(LOCK_SET), LOCK_SET.replace(' && s_axil_wdata[0]', ''))], None),
    ('LOCK set without byte 0 strobed', [(REGISTERS, re.escape(LOCK_SET), LOCK_SET.replace(' && s_axil_wstrb[0]', ''))], None),
    ('LOCK set at 0x038', [(REGISTERS, re.escape(LOCK_SET), LOCK_SET.replace('write_word == AddressLock', "write_word == 10'h00E"))], None),
    ('LOCK set at its aliases (address bits 11:6 ignored)',
     [(REGISTERS, re.escape(LOCK_SET), LOCK_SET.replace('write_word == AddressLock', 'write_word[3:0] == AddressLock[3:0]'))], None),
    ('LOCK never set', [(REGISTERS, re.escape("      setup_lock <= 1'b1;\n"), "      setup_lock <= 1'b0;\n")], None),
    ('LOCK set on write_fire', [(REGISTERS, re.escape(LOCK_SET), LOCK_SET.replace('write_slot', 'write_fire'))], SLOT_EQUIVALENT),
    ('LOCK cleared by a write of 0', [(REGISTERS, re.escape(LOCK_SET + "\n      setup_lock <= 1'b1;"),
                                      LOCK_SET.replace(' && s_axil_wdata[0]', '') + "\n      setup_lock <= s_axil_wdata[0];")], None),
    ('LOCK cleared by a write without byte 0', [(REGISTERS, re.escape(LOCK_SET + "\n      setup_lock <= 1'b1;"),
                                                LOCK_SET.replace(' && s_axil_wstrb[0] && s_axil_wdata[0]', '')
                                                + "\n      setup_lock <= s_axil_wstrb[0] & s_axil_wdata[0];")], None),
    ('LOCK cleared while the core reset is in effect',
     [(REGISTERS, re.escape(LOCK_SET), "end else if (!core_ready) begin\n      setup_lock <= 1'b0;\n    " + LOCK_SET)], None),
    ('LOCK not cleared by the control reset', [(REGISTERS, re.escape(LOCK_RESET), LOCK_RESET.replace("<= 1'b0", '<= setup_lock'))], None),
    ('LOCK set by the control reset', [(REGISTERS, re.escape(LOCK_RESET), LOCK_RESET.replace("<= 1'b0", "<= 1'b1"))], None),
    ('LOCK answered as a core register', [(REGISTERS, re.escape(WRITE_CORE),
                                           'assign write_core = (write_word == AddressLock) | (write_word == AddressIrqStatus) |')], None),
    ('CENTRE not gated by LOCK', [(REGISTERS, re.escape(LOCK_CENTRE), LOCK_CENTRE.replace(' && !setup_lock', ''))], None),
    ('SHIFT not gated by LOCK', [(REGISTERS, re.escape(LOCK_SHIFT), LOCK_SHIFT.replace(' && !setup_lock', ''))], None),
    ('reference writes not refused by LOCK', [(REGISTERS, re.escape(LOCK_REFUSAL), LOCK_REFUSAL.replace('setup_lock | ', ''))], None),
    ('locked CENTRE writes answered SLVERR', [(REGISTERS, re.escape(WRITE_RESPONSE), WRITE_RESPONSE.replace(
        ');', ') | (setup_lock & (write_word == AddressCentre));'))], None),
    ('window reads refused by LOCK', [(REGISTERS, re.escape(READ_REFUSAL), 'assign read_refused = ~status_ready | setup_lock;')], None),
    ('CTRL gated by LOCK', [(REGISTERS, re.escape(CTRL_WRITE), CTRL_WRITE.replace(') begin', ' && !setup_lock) begin'))], None),
    ('IRQ_ENABLE gated by LOCK', [(REGISTERS, re.escape(ENABLE_WRITE), ENABLE_WRITE.replace(') begin', ' && !setup_lock) begin'))], None),
    ('IRQ_STATUS clear gated by LOCK', [(REGISTERS, re.escape(CLEAR_WRITE), CLEAR_WRITE.replace(') begin', ' && !setup_lock) begin'))], None),
    ('LOCK read as 0', [(REGISTERS, re.escape(LOCK_READ), "AddressLock: read_value = 32'd0;")], None),
    ('LOCK read at 0x030', [(REGISTERS, re.escape(LOCK_READ), LOCK_READ.replace('AddressLock:', "10'h00C:"))], None),
    ('revision bit 0 back to tielo (0x02)', [(REVISION,) + swap_tie(0)], None),
]

# each release's mutants and the runs that must catch them, by default
RELEASES = {
    '1.3': (MUTANTS, ['+test=status +ctl_delay_ns=0.6 +seed=19', '+test=irq_waiting +seed=20']),
    '3.1': (MUTANTS_3_1, ['+test=lock +seed=21 +period_ns=8.0', '+test=lock +ctl_delay_ns=0.6 +seed=22 +period_ns=8.0']),
}


def resolve(path, copy):
    if os.path.isabs(path):
        return os.path.realpath(path)
    for base in (copy, ROOT):
        if os.path.exists(os.path.join(base, path)):
            return os.path.realpath(os.path.join(base, path))
    return os.path.join(copy, path)


def source_list(copy):
    design = json.load(open(os.path.join(copy, 'design.json')))
    return design['bench']['top'], [resolve(name, copy) for name in design['files'] + design['bench']['files']]


def plant(folder, edits):
    for name, pattern, replacement in edits:
        path = os.path.join(folder, name)
        text = open(path).read()
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise ValueError('%s matches %d times in %s' % (pattern, count, name))
        open(path, 'w').write(text)


def simulate(copy, top, files, edits, plusargs, log, threads, limit):
    folder = tempfile.mkdtemp(prefix='copy_', dir=os.path.dirname(log))
    try:
        source = os.path.join(folder, 'src')
        os.makedirs(source)
        for name in SOURCES:
            if os.path.isdir(os.path.join(copy, name)):
                shutil.copytree(os.path.join(copy, name), os.path.join(source, name))
            else:
                shutil.copy(os.path.join(copy, name), source)
        plant(source, edits)
        moved = [os.path.join(source, os.path.relpath(path, copy)) if path.startswith(copy + os.sep) else path
                 for path in files]
        environment = dict(os.environ, NUM_CORES=str(threads))
        status = subprocess.run([os.path.join(ROOT, 'tools', 'simulate.sh'), top, log] + moved + plusargs,
                                cwd=ROOT, env=environment, timeout=limit).returncode
    except (ValueError, OSError) as error:
        return 'error', str(error)
    except subprocess.TimeoutExpired:
        return 'error', 'no end within %d s' % limit
    finally:
        shutil.rmtree(folder, ignore_errors=True)

    lines = [line.strip() for line in open(log, errors='replace')]
    verdicts = [line for line in lines if line == 'BENCH PASS' or line.startswith('BENCH FAIL')]
    if verdicts and verdicts[-1].startswith('BENCH FAIL'):
        return 'fail', verdicts[-1]
    if verdicts == ['BENCH PASS'] and status == 0:
        return 'pass', 'BENCH PASS'
    if status != 0 and any(re.search(r'\$error|assert', line, re.IGNORECASE) for line in lines[1:]):
        return 'fail', 'simulator exit %d on an error or assertion' % status
    return 'error', 'simulator exit %d without a bench verdict, see %s' % (status, log)


# the first run that does not pass decides, and the later runs are left out
def trial(copy, top, files, edits, runs, log, threads, limit):
    for index, plusargs in enumerate(runs):
        name = log if index == 0 else log.replace('.log', '_%d.log' % index)
        verdict, detail = simulate(copy, top, files, edits, plusargs, name, threads, limit)
        if verdict != 'pass':
            return verdict, '%s: %s' % (' '.join(plusargs), detail)
    return 'pass', 'BENCH PASS in %d runs' % len(runs)


def main():
    parser = argparse.ArgumentParser(
        description='Plants mutants of the release 1.2 and 1.3 register changes (STATUS.WAITING, '
                    'IRQ_STATUS.WAITING, IRQ_ENABLE bit 2 and the layout revision), or with --release 3.1 of '
                    'the set-up lock (LOCK.SETUP and revision 0x03), and runs short bench runs on '
                    'each, one of which must fail. The sources are only read: rtl/, tb/ and design.json are '
                    'copied for each mutant, and the copy is changed and removed.')
    parser.add_argument('sources', nargs='?', default=ROOT,
                        help='a checkout or source copy with rtl/, tb/ and design.json, left unchanged '
                             '(default: this checkout)')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build/zelkova_rae_eco/mutants'),
                        help='folder for the logs, emptied first')
    parser.add_argument('--release', choices=sorted(RELEASES), default='1.3',
                        help="the release whose mutants are planted (default: 1.3, on release 1.3's sources; "
                             "3.1 takes release 3.1's sources)")
    parser.add_argument('--plusargs', action='append',
                        help='one bench run, repeated for more runs (default: the status and irq_waiting runs '
                             'for release 1.3, the two lock runs at 8.0 ns for release 3.1)')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=300, help='seconds for one run')
    options = parser.parse_args()
    copy = os.path.realpath(options.sources)
    out = os.path.abspath(options.out)
    planted, default_runs = RELEASES[options.release]
    runs = [plusargs.split() for plusargs in options.plusargs or default_runs]
    start = time.time()

    try:
        top, files = source_list(copy)
    except (OSError, KeyError, ValueError) as error:
        print('FAIL cannot read %s: %s' % (os.path.join(copy, 'design.json'), error))
        return 1
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print('FAIL missing sources: %s' % ' '.join(missing))
        return 1
    if out == copy or copy.startswith(out + os.sep):
        print('FAIL the log folder %s would hold the sources' % out)
        return 1
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # the unmutated copy must pass, or every mutant would count as caught
    mutants = [('no mutant', [], None)] + planted
    threads = 1 if options.jobs > 1 else 4
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(trial, copy, top, files, edits, runs, os.path.join(out, '%02d.log' % number),
                               threads, options.timeout)
                   for number, (_, edits, _) in enumerate(mutants)]
        results = [future.result() for future in futures]

    caught = survived = equivalent = errors = 0
    baseline, detail = results[0]
    print('%s no mutant: %s' % ('PASS' if baseline == 'pass' else 'FAIL', detail))
    if baseline != 'pass':
        errors += 1
    for number, ((name, _, reason), (verdict, detail)) in enumerate(zip(mutants[1:], results[1:]), 1):
        if verdict == 'fail':
            caught += 1
            print('caught      %02d %s: %s' % (number, name, detail))
        elif verdict == 'pass' and reason:
            equivalent += 1
            print('survived    %02d %s: equivalent, %s' % (number, name, reason))
        elif verdict == 'pass':
            survived += 1
            print('survived    %02d %s: the run passed, see %s' % (number, name, os.path.join(out, '%02d.log' % number)))
        else:
            errors += 1
            print('not run     %02d %s: %s' % (number, name, detail))
    print('eco mutants: %d caught, %d survived, %d equivalent survived, %d not run, of %d in %.0f s (%s)'
          % (caught, survived, equivalent, errors - (baseline != 'pass'), len(planted), time.time() - start, '; '.join(' '.join(plusargs) for plusargs in runs)))
    return 1 if survived or errors else 0


if __name__ == '__main__':
    sys.exit(main())
