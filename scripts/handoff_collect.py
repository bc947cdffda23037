#!/usr/bin/env python3
"""Hand-off views of one release of the engine."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

import handoff_flat_report
import handoff_sdc

LEVELS = ("ce_top", "ce_slice")
CORNER_CONDITIONS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}

sums = {}


def sha256(path):
    if path not in sums:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        sums[path] = digest.hexdigest()
    return sums[path]


def stamp_sums(stamp):
    found = {}
    with open(stamp) as handle:
        lines = handle.read().splitlines()
    for line in lines[1:]:
        parts = line.split("  ", 1)
        if len(parts) == 2 and parts[1] != "-":
            found[parts[1]] = parts[0]
    return (lines[0] if lines else ""), found


class Release:
    def __init__(self, args):
        self.name = args.release
        self.args = args
        self.errors = []
        self.views = []

    def say(self, text):
        print(f"handoff: {self.name}: {text}", flush=True)

    def fail(self, text):
        self.errors.append(text)
        print(f"handoff: {self.name}: FAILED {text}", flush=True)

    def present(self, path, made_by):
        if not os.path.isfile(path):
            self.fail(f"{path} is missing ({made_by})")
            return False
        if os.path.getsize(path) == 0:
            self.fail(f"{path} is empty ({made_by})")
            return False
        return True

    def not_older(self, path, sources):
        for source in sources:
            if os.path.isfile(source) and os.path.getmtime(path) < os.path.getmtime(source):
                self.fail(f"{path} is older than {source}, from which it is made")
                return False
        return True

    # Layout of a level: stage files, its views, its sign-off folder
    def level(self, name):
        layout = getattr(self.args, name.split("_")[1])
        views = getattr(self.args, f"{name.split('_')[1]}_views")
        signoff = getattr(self.args, f"{name.split('_')[1]}_signoff")
        return layout, views, signoff

    def add(self, target, sources, make, generated=None):
        self.views.append({"target": target, "sources": sources, "make": make, "generated": generated})

    # GDS and netlist come from the level's last layout stage
    def layout_views(self, name):
        layout, _, _ = self.level(name)
        odb = layout + ".odb"
        made_by = "make gds, or make eco-all for the ECO'd design"
        if not self.present(odb, made_by):
            return
        gds = layout + ".gds"
        if self.present(gds, made_by):
            sources = [odb]
            if name == "ce_top":
                sources.append(self.args.slice + ".gds")
            if self.not_older(gds, sources):
                self.add(f"{name}.gds", [gds], made_by)
        netlist = layout + ".v"
        if self.present(netlist, made_by) and self.not_older(netlist, [odb]):
            self.add(f"{name}.v", [netlist], made_by)

    # LEF and Liberty must come from the layout as its views stamp holds it
    def timing_views(self, name):
        layout, views, _ = self.level(name)
        build, stage = os.path.split(layout)
        made_by = f"make views in {build}"
        stamp = os.path.join(build, "stamps", "views")
        done = os.path.join(views, "done")
        if not (self.present(stamp, made_by) and os.path.isfile(done)):
            self.fail(f"{views} holds no finished views ({made_by})")
            return
        header, found = stamp_sums(stamp)
        odb = layout + ".odb"
        if stage not in header.split():
            self.fail(f"{stamp} is of another stage than {stage}: {header}")
            return
        if not os.path.isfile(odb) or found.get(odb) != sha256(odb):
            self.fail(f"{views} were written from another {odb} than the present one")
            return
        if os.path.getmtime(done) < os.path.getmtime(stamp):
            self.fail(f"{views} were not finished after their inputs last changed ({stamp})")
            return

        lef = os.path.join(views, f"{name}.lef")
        if self.present(lef, made_by) and self.not_older(lef, [stamp]):
            self.add(f"{name}.lef", [lef], made_by)
        for corner in self.args.corners:
            lib = os.path.join(views, f"{name}_{corner}.lib")
            if self.present(lib, made_by) and self.not_older(lib, [stamp]) and self.own_session(name, build, stage, lib, corner):
                self.add(f"{name}_{corner}.lib", [lib], made_by)

    # Each Liberty file must come from a session that read its corner alone
    def own_session(self, name, build, stage, lib, corner):
        log = os.path.join(build, "logs", f"views_{corner}.log")
        if not os.path.isfile(log):
            self.fail(f"{lib} has no session log {log}")
            return False
        with open(log) as handle:
            text = handle.read()
        if f"views: wrote {lib} from {stage} at {corner}" not in text:
            self.fail(f"{log} does not write {lib} from {stage} at {corner}")
            return False
        read = set(re.findall(r"^read \S+_([A-Z]{2})_nldm_\S+", text, re.M))
        if read != {corner}:
            self.fail(f"{log} reads cell libraries of {', '.join(sorted(read)) or 'no corner'}, not of {corner} alone")
            return False
        with open(lib) as handle:
            head = handle.read(4096)
        voltage, temperature = CORNER_CONDITIONS[corner]
        library = re.search(r"^library \((\S+)\)", head, re.M)
        nominal = re.search(r"nom_voltage : ([\d.]+);", head)
        heat = re.search(r"nom_temperature : (-?[\d.]+);", head)
        if not (library and nominal and heat) or library.group(1) != f"{name}_{corner}" \
           or float(nominal.group(1)) != voltage or float(heat.group(1)) != temperature:
            self.fail(f"{lib} is not a {name}_{corner} library at {voltage} V and {temperature:g} C")
            return False
        return True

    # SPEF from the sign-off run of the level, which must have read the present DEF
    def parasitics(self, name):
        layout, _, signoff = self.level(name)
        made_by = f"signoff run --out {signoff}"
        report = os.path.join(signoff, "report.json")
        spefs = [os.path.join(signoff, "parasitics", f"{corner}.spef") for corner in self.args.corners]
        if not all(self.present(spef, made_by) for spef in spefs):
            return
        if not os.path.isfile(report):
            self.fail(f"{report} is missing, so the sign-off run of {signoff} has not finished")
            return
        with open(report) as handle:
            inputs = json.load(handle).get("inputs", {})
        definition = layout + ".def"
        if definition not in inputs:
            self.fail(f"the sign-off run of {signoff} did not read {definition}")
            return
        if not os.path.isfile(definition) or inputs[definition] != sha256(definition):
            self.fail(f"the sign-off run of {signoff} read another {definition} than the present one")
            return
        for corner, spef in zip(self.args.corners, spefs):
            with open(spef) as handle:
                head = handle.read(512)
            if f'*DESIGN "{name}"' not in head:
                self.fail(f"{spef} is not of {name}")
            elif os.path.getmtime(spef) > os.path.getmtime(report):
                self.fail(f"{spef} is newer than {report}, so its run has not finished")
            else:
                self.add(f"{name}_{corner}.spef", [spef], made_by)

    def sdc_level(self, name):
        layout, _, signoff = self.level(name)
        part = name.split("_")[1]
        return handoff_sdc.Level(name, layout, signoff, self.args.slice_views if name == "ce_top" else None,
                                 getattr(self.args, f"{part}_constraints"), getattr(self.args, f"{part}_settings"))

    # Stand-alone constraints of each mode and corner, from the constraints
    # that sign-off and the layout read and the references that sign-off found
    def constraints(self, name):
        layout, _, signoff = self.level(name)
        build, stage = os.path.split(layout)
        report = os.path.join(signoff, "report.json")
        inputs = {}
        if os.path.isfile(report):
            with open(report) as handle:
                inputs = json.load(handle).get("inputs", {})
        stamp = os.path.join(build, "stamps", stage.split("_", 1)[1])
        layout_sums = stamp_sums(stamp)[1] if os.path.isfile(stamp) else {}
        level = self.sdc_level(name)
        for mode in self.args.modes:
            sdc = level.sdc(mode)
            if not self.present(sdc, "the constraints of the level"):
                continue
            sources = inlined_sources(sdc)
            if sdc in inputs and inputs[sdc] != sha256(sdc):
                self.fail(f"{sdc} has changed since the sign-off run of {signoff}")
                continue
            stale = [source for source in sources[1:] if source in layout_sums and layout_sums[source] != sha256(source)]
            if stale:
                self.fail(f"{', '.join(stale)} has changed since the layout {layout} was made")
                continue
            for corner in self.args.corners:
                table = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
                if not self.present(table, f"signoff run --out {signoff}"):
                    continue
                self.add(f"{name}_{mode}_{corner}.sdc", sources + [table], handoff_sdc.GENERATOR,
                         generated=("sdc", name, mode, corner))
                if name == "ce_slice" and mode == "func":
                    self.add(f"ce_slice_budgets_{corner}.sdc", sources + [table], "scripts/handoff_budgets.tcl",
                             generated=("budgets", name, mode, corner))

    # Flat timing of the release's layouts, from the run that read them
    def flat_timing(self):
        folder = self.args.flat
        made_by = f"the flat-timing measurement into {folder}"
        if not os.path.isdir(folder):
            self.fail(f"{folder} does not exist, so the flat timing of these layouts has not been measured")
            return
        netlists = [self.args.top + ".v", self.args.slice + ".v"]
        spefs = [os.path.join(self.args.top_signoff, "parasitics", "SS.spef"),
                 os.path.join(self.args.slice_signoff, "parasitics", "SS.spef")]
        sources = []
        for mode in self.args.modes:
            for corner in self.args.flat_corners:
                log = os.path.join(folder, f"{mode}_{corner}.log")
                summary = os.path.join(folder, f"{mode}_{corner}.summary")
                if not (self.present(log, made_by) and self.present(summary, made_by)):
                    continue
                with open(log) as handle:
                    first = next((line.strip() for line in handle if line.startswith("flat_timing:")), "")
                expected = f"flat_timing: {mode} at {corner}, top {netlists[0]}, slice {netlists[1]}"
                if first != expected:
                    self.fail(f"{log} is not of this release: '{first}', where '{expected}' was expected")
                    continue
                if self.not_older(summary, netlists + spefs):
                    sources.append(summary)
        if len(sources) == len(self.args.modes) * len(self.args.flat_corners):
            self.add("ce_top_flat_timing.rpt", [folder], made_by, generated=("flat", folder))

    def check(self):
        self.say(f"checking the sources of {self.args.out}")
        for name in LEVELS:
            self.layout_views(name)
            self.timing_views(name)
            self.parasitics(name)
            self.constraints(name)
        self.flat_timing()

    def write(self):
        out = self.args.out
        partial = out + ".partial"
        shutil.rmtree(partial, ignore_errors=True)
        os.makedirs(partial)
        lines = []

        # References of every stand-alone SDC, two timer sessions at a time
        jobs = sorted({view["generated"][1:] for view in self.views if view["generated"] and view["generated"][0] == "sdc"})
        references, errors = handoff_sdc.resolve([(self.sdc_level(name), mode, corner) for name, mode, corner in jobs],
                                                 self.args.sessions)
        for error in errors:
            self.fail(error)

        for view in self.views:
            target = os.path.join(partial, view["target"])
            kind = view["generated"]
            if kind is None:
                source = view["sources"][0]
                before = os.stat(source)
                shutil.copyfile(source, target)
                after = os.stat(source)
                if (before.st_size, before.st_mtime) != (after.st_size, after.st_mtime):
                    self.fail(f"{source} changed while it was copied")
                    continue
            elif kind[0] in ("sdc", "budgets"):
                found = references.get(kind[1:])
                if found is None:
                    self.fail(f"{view['target']} has no references, as its session failed")
                    continue
                level = self.sdc_level(kind[1])
                try:
                    if kind[0] == "sdc":
                        handoff_sdc.write_mode(level, kind[2], kind[3], found, target)
                    else:
                        handoff_sdc.write_budgets(level, kind[3], found, target)
                except handoff_sdc.HandoffError as error:
                    self.fail(f"{view['target']}: {error}")
                    continue
            elif kind[0] == "flat":
                with open(target, "w") as handle:
                    handle.write(handoff_flat_report.flat_report(kind[1], self.args.modes, self.args.flat_corners,
                                                                 self.args.paths, f"{self.name} design"))
            size = os.path.getsize(target)
            if size == 0:
                self.fail(f"{target} came out empty")
                continue
            lines.append(f"{view['target']} {size} {sha256(target)} {','.join(view['sources'])}")
            self.say(f"{view['target']} from {','.join(view['sources'])}, {size} bytes")
        with open(os.path.join(partial, "manifest.txt"), "w") as handle:
            handle.write("# file size sha256 source\n")
            handle.write("\n".join(lines) + "\n")
        shutil.rmtree(out, ignore_errors=True)
        os.rename(partial, out)

    # Every expected view stands in the folder and in the manifest, unchanged
    def verify(self):
        out = self.args.out
        expected = {f"{name}.{suffix}" for name in LEVELS for suffix in ("gds", "lef", "v")}
        expected |= {f"{name}_{corner}.{suffix}" for name in LEVELS for corner in self.args.corners for suffix in ("lib", "spef")}
        expected |= {f"{name}_{mode}_{corner}.sdc" for name in LEVELS for mode in self.args.modes for corner in self.args.corners}
        expected |= {f"ce_slice_budgets_{corner}.sdc" for corner in self.args.corners}
        expected |= {"ce_top_flat_timing.rpt"}
        listed = {}
        with open(os.path.join(out, "manifest.txt")) as handle:
            for line in handle:
                if not line.startswith("#"):
                    target, size, digest, _ = line.split()
                    listed[target] = (int(size), digest)
        for target in sorted(expected):
            path = os.path.join(out, target)
            if target not in listed:
                self.fail(f"{target} is not in {out}/manifest.txt")
            elif not os.path.isfile(path) or os.path.getsize(path) == 0:
                self.fail(f"{path} is missing or empty")
            elif (os.path.getsize(path), sha256(path)) != listed[target]:
                self.fail(f"{path} differs from its line in the manifest")
        self.say(f"{len(listed)} views in {out}/manifest.txt, {len(expected)} expected")


def inlined_sources(sdc):
    sources = [sdc]
    with open(sdc) as handle:
        for line in handle:
            match = handoff_sdc.INLINE_SOURCE.match(line)
            if match:
                sources += inlined_sources(os.path.normpath(os.path.join(os.path.dirname(sdc), *match.group(1).split())))
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="frozen or eco")
    parser.add_argument("--out", required=True, help="hand-off folder of the release")
    parser.add_argument("--top", required=True, help="last layout of the top, such as build/ce_top/6_eco")
    parser.add_argument("--slice", required=True, help="last layout of the slice")
    parser.add_argument("--top-views", required=True)
    parser.add_argument("--slice-views", required=True)
    parser.add_argument("--top-signoff", required=True, help="sign-off folder of the top")
    parser.add_argument("--slice-signoff", required=True)
    parser.add_argument("--top-constraints", help="folder of the top's mode SDCs (default constraints/ce_top)")
    parser.add_argument("--slice-constraints", help="folder of the slice's mode SDCs (default constraints/ce_slice)")
    parser.add_argument("--top-settings", help="folder of the top's layout settings (default flow/ce_top)")
    parser.add_argument("--slice-settings", help="folder of the slice's layout settings (default flow/ce_slice)")
    parser.add_argument("--flat", required=True, help="flat-timing folder of the release")
    parser.add_argument("--sessions", required=True, help="folder of the timer sessions that find the SDCs' references")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--flat-corners", default="SS FF")
    parser.add_argument("--modes", default="func scan_shift")
    parser.add_argument("--paths", type=int, default=20, help="worst paths of each check in the flat report")
    args = parser.parse_args()
    args.corners = args.corners.split()
    args.flat_corners = args.flat_corners.split()
    args.modes = args.modes.split()

    release = Release(args)
    release.check()
    if not release.errors:
        release.write()
    if not release.errors:
        release.verify()
    if release.errors:
        shutil.rmtree(args.out + ".partial", ignore_errors=True)
        if os.path.isdir(args.out):
            release.say(f"removing the earlier hand-off {args.out}, whose sources have moved on")
            shutil.rmtree(args.out)
        release.say(f"FAILED, {len(release.errors)} faults")
        sys.exit(1)
    release.say(f"pass, hand-off in {args.out}")


if __name__ == "__main__":
    main()
