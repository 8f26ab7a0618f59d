#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(PROJECT, "scripts")
TIMEOUT = 3600

# pass bit of BIST_STATUS, instance and master of each macro
MACROS = [
    (2 * output + bank, f"output {output} bank {bank}",
     f"u_core.g_output[{output}].u_output.u_bank_{bank}.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist")
    for output in range(4) for bank in range(2)
] + [(8, "slice table", "u_core.u_assigner.u_table.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist")]


class Failure(Exception):
    pass


def kit_models(sram_models):
    ref = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    sram = os.path.join(ref, "sg13g2_sram", "verilog")
    models = [
        os.path.join(ref, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(ref, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(ref, "sg13g2_io", "verilog", "sg13g2_io.v"),
    ] + (sram_models or [
        os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ])
    for path in models:
        if not os.path.isfile(path):
            raise Failure(f"model {path} not found")
    return models


def check_tools():
    for tool in ("iverilog", "vvp", "openroad"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found")
    # Icarus 12 leaves the delayed inputs of the kit's flip-flops undriven
    result = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=60)
    found = re.search(r"version (\d+)", result.stdout + result.stderr)
    if not found or int(found.group(1)) < 13:
        raise Failure("Icarus Verilog 13 or later needed")


def run(command, log, cwd=None, env=None):
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                timeout=TIMEOUT)
    with open(log) as text:
        return result.returncode, text.read()


def write_sdf(odb, spef, sdf, work):
    env = dict(os.environ, MBIST_ODB=odb, MBIST_SPEF=spef, MBIST_SDF=sdf)
    status, text = run(["openroad", "-no_splash", "-threads", "4", "-exit",
                        os.path.join(SCRIPTS, "mbist_final.tcl")], os.path.join(work, "sdf.log"), env=env)
    if status != 0 or "mbist-final: sdf written" not in text or not os.path.getsize(sdf):
        raise Failure(f"no SDF written, see {work}/sdf.log")


def plain_netlist(source, target):
    """Gives every escaped name a plain one, because Icarus splits SDF paths at
    every dot, escaped or not. Returns the map and the instances by master."""
    with open(source) as text:
        netlist = text.read()
    escaped = re.compile(r"\\(\S+)(?=\s)")
    taken = set(re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", escaped.sub(" ", netlist)))
    names = {}
    for name in dict.fromkeys(match.group(1) for match in escaped.finditer(netlist)):
        plain = re.sub(r"[^A-Za-z0-9_]", "_", name)
        if not re.match(r"[A-Za-z_]", plain):
            plain = "n_" + plain
        candidate, count = plain, 0
        while candidate in taken:
            count += 1
            candidate = f"{plain}_{count}"
        taken.add(candidate)
        names[name] = candidate
    with open(target, "w") as out:
        out.write(escaped.sub(lambda match: names[match.group(1)], netlist))
    masters = {}
    for master, instance in re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\w+)\s*\(", netlist, re.M):
        masters[instance.lstrip("\\")] = master
    return names, masters


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def plain_sdf(source, target, names, masters):
    """Renames the SDF as the netlist and leaves out what Icarus cannot take,
    counting each kind."""
    def path(text):
        instance, divider, pin = text.rpartition("/")
        if not divider:
            return text
        instance = unescape(instance)
        if instance not in masters:
            return None
        return names.get(instance, instance) + "/" + pin

    def count(kind):
        absent[kind] = absent.get(kind, 0) + 1

    annotated = set()
    absent = {}
    bus_wires = set()
    with open(source) as text, open(target, "w") as out:
        block = []
        skipping = False
        for line in text:
            # Icarus takes only the typical of a triple, which the header leaves empty
            line = re.sub(r"\b([0-9.]+)::([0-9.]+)\b", r"\1:\1:\2", line)
            if line.startswith(" (CELL"):
                block = [line]
                continue
            if not block:
                out.write(line)
                continue
            if skipping:
                skipping = line != "  )\n"
                continue
            if line.startswith(" )"):
                block.append(line)
                text_block = "".join(block)
                celltype = re.search(r'CELLTYPE "(\S+)"', text_block)
                kind = celltype.group(1) if celltype else "cell"
                found = re.search(r"\(INSTANCE\s*(\S*?)\)", text_block)
                instance = unescape(found.group(1)) if found else ""
                if instance and instance not in masters:
                    count(f"{kind} that the netlist lacks")
                else:
                    if instance:
                        annotated.add(instance)
                    out.write(text_block.replace(found.group(0), f"(INSTANCE {names.get(instance, instance)})")
                              if instance else text_block)
                block = []
                continue
            # Icarus evaluates no timing check
            if line.startswith("  (TIMINGCHECK"):
                count("timing check block")
                skipping = True
                continue
            # Icarus rejects an IOPATH to one bit of a bus, and cannot match the whole bus
            # to the SRAM model's clock-to-output path, so the model's own 1 ns stands
            if line.startswith("  (DELAY") and re.search(r'CELLTYPE "RM_IHPSG13', "".join(block)):
                count("SRAM clock-to-output delay")
                skipping = True
                continue
            found = re.match(r"(\s*\(INTERCONNECT )(\S+) (\S+)( .*)", line, re.S)
            if found:
                start, end = path(found.group(2)), path(found.group(3))
                if start is None or end is None:
                    count("wire to a cell that the netlist lacks")
                    continue
                # Icarus finds no net for a top port; the pad wires are all of zero delay
                if ("/" not in start or "/" not in end) and not re.search(r"[1-9]", found.group(4)):
                    count("zero-delay port wire")
                    continue
                # the kit's models round to 10 ps, and Icarus searches the whole netlist for
                # each wire, so wires that would round to zero are left out
                if max(float(value) for value in re.findall(r"[0-9.]+", found.group(4))) < 0.005:
                    count("wire under 5 ps")
                    continue
                # Icarus inserts one wire from a driver to a given bit of a bus pin only
                if "[" in end:
                    key = (start, end.rpartition("/")[2])
                    if key in bus_wires:
                        count("second wire from a driver to the same bus bit")
                        continue
                    bus_wires.add(key)
                line = found.group(1) + start + " " + end + found.group(4)
            block.append(line)
    return annotated, absent


def main():
    parser = argparse.ArgumentParser(description="memory BIST of the final netlist with slow-corner SDF")
    parser.add_argument("--odb", required=True, help="final database, which the SDF is written from")
    parser.add_argument("--netlist", required=True, help="final netlist (6_final.v)")
    parser.add_argument("--spef", required=True, help="slow-corner extraction of the final database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sram-model", action="append",
                        help="SRAM model files in place of the kit's, repeated for each file")
    args = parser.parse_args()
    try:
        check_tools()
        models = kit_models(args.sram_model)
        for path in (args.odb, args.netlist, args.spef):
            if not os.path.isfile(path):
                raise Failure(f"{path} not found")
        os.makedirs(args.work, exist_ok=True)
        work = os.path.abspath(args.work)
        for name in ("slow.sdf", "plain.sdf", "netlist.v", "bist.vvp", "sim.log"):
            if os.path.exists(os.path.join(work, name)):
                os.remove(os.path.join(work, name))

        sram = ", ".join(os.path.basename(path) for path in models[3:])
        print(f"mbist-final: SRAM model {sram} without FUNCTIONAL, so a behavioural array behind "
              "the model's specify paths; its access time is an estimate")

        # slow-corner delays
        sdf = os.path.join(work, "slow.sdf")
        write_sdf(os.path.abspath(args.odb), os.path.abspath(args.spef), sdf, work)
        netlist = os.path.join(work, "netlist.v")
        names, masters = plain_netlist(args.netlist, netlist)
        for bit, label, instance, master in MACROS:
            if masters.get(instance) != master:
                raise Failure(f"{label} ({instance}) is not a {master} in {args.netlist}")
        plain = os.path.join(work, "plain.sdf")
        annotated, absent = plain_sdf(sdf, plain, names, masters)

        # only masters without any timing arc (ties, supply pads) may go without an entry
        timed = {masters[instance] for instance in annotated if instance in masters}
        untimed = {}
        for instance, master in masters.items():
            if instance not in annotated:
                if master in timed:
                    raise Failure(f"no SDF entry for {instance} ({master})")
                untimed[master] = untimed.get(master, 0) + 1
        sram_count = sum(1 for master in masters.values() if master.startswith("RM_IHPSG13"))
        covered = len(masters) - sum(untimed.values()) - sram_count
        print(f"mbist-final: SDF delays of the slow corner on {covered} of {len(masters)} cells; "
              f"no timing arc: {', '.join(f'{count} {master}' for master, count in sorted(untimed.items()))}")
        print(f"mbist-final: NOT from the SDF: the {sram_count} SRAMs, whose clock-to-output stays at "
              "the model's 1.0 ns (the slow-corner access time is about 5.2 ns), because Icarus cannot "
              "match an IOPATH to their bus paths")
        left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(absent.items()))
        print(f"mbist-final: SDF entries left out: {left_out or 'none'}")

        # simulation
        binary = os.path.join(work, "bist.vvp")
        status, text = run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-o", binary,
                            "-s", "mbist_final_tb", os.path.join(SCRIPTS, "mbist_final.v"), netlist] + models,
                           os.path.join(work, "compile.log"))
        if status != 0:
            raise Failure(f"iverilog failed, see {work}/compile.log")
        log = os.path.join(work, "sim.log")
        status, text = run(["vvp", "-n", binary, f"+sdf={plain}"], log)
        if status != 0:
            raise Failure(f"vvp stopped ({status}), see {log}")

        # sdf as read
        if not re.search(r"^sdf \S+ annotated$", text, re.M):
            raise Failure(f"SDF not annotated, see {log}")
        rejected = [line for line in text.splitlines()
                    if re.match(r"(SDF (ERROR|WARNING)|ERROR|Error|Warning)", line)]
        if rejected:
            for line in rejected[:5]:
                print(f"mbist-final: {line}")
            raise Failure(f"{len(rejected)} SDF entries not read, see {log}")

        # pass bits as read over spi
        status_word = re.search(r"^BIST_STATUS ([0-9a-fA-FxXzZ]{4})$", text, re.M)
        bits = dict(re.findall(r"^BIST_PASS (\d) ([01xz])$", text, re.M))
        errors = re.search(r"^errors (\d+)$", text, re.M)
        done = re.search(r"^BIST from .*$", text, re.M)
        if done:
            print(f"mbist-final: {done.group(0)}")
        failed = []
        for bit, label, instance, master in MACROS:
            value = bits.get(str(bit))
            verdict = {"1": "pass", None: "missing"}.get(value, "fail")
            print(f"  {verdict:7s} bit {bit}  {label:18s} {instance}")
            if verdict != "pass":
                failed.append(label)
        for line in text.splitlines():
            if line.startswith("error: "):
                print(f"mbist-final: {line}")
        if not status_word or not errors:
            raise Failure(f"the run ended without BIST_STATUS, see {log}")
        if failed or int(errors.group(1)):
            print(f"FAIL  mbist-final: BIST_STATUS {status_word.group(1)}, failing or missing: "
                  f"{', '.join(failed) or 'none'}, {errors.group(1)} other errors, see {log}")
            return 1
        print(f"PASS  mbist-final: 9 of 9 macros pass, BIST_STATUS {status_word.group(1)}, "
              "slow-corner SDF on every timed standard cell and pad, SRAM access time from the model")
        return 0
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  mbist-final: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
