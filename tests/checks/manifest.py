"""Manifest of the hand-off views of every release, and its compare with the committed one."""
import argparse
import hashlib
import os
import re
import sys

GENERATED = """\
.. Generated file. make manifest writes it into the build folder with tests/checks/manifest.py
   from the views of a release run, and make manifest-update copies it here. Change the
   generator, not this file.
"""

# Fields that a tool fills at run time, by view
# KLayout stamps the time of writing into the GDS library header and into every cell's header.
# Two runs of the stream merge on one DEF differ there alone, so those bytes are blanked before
# the second MD5. Every other byte of every view is compared.
LEFT_OUT = [
    (".gds", "BGNLIB, once", "last modification and last access time, 24 bytes"),
    (".gds", "BGNSTR, every cell", "creation and last modification time, 24 bytes"),
]
GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05
GDS_ENDLIB = 0x04
GDS_DATE_RECORD = 28

COLUMNS = ["file", "bytes", "MD5", "MD5 without left-out fields", "left out"]
LEFT_OUT_COLUMNS = ["view", "record", "field left out"]
LEFT_OUT_TITLE = "Fields left out of the compare"
DEF_ROW = "final DEF"


class ManifestError(Exception):
    pass


def gds_blank_dates(data, path):
    """The stream with its date fields zeroed, and the count of records blanked."""
    blanked = bytearray(data)
    position = 0
    libraries = cells = 0
    size = len(data)
    while position < size:
        if position + 4 > size:
            raise ManifestError(f"{path}: record header cut off at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or position + length > size:
            raise ManifestError(f"{path}: record of {length} bytes at byte {position} cannot be read")
        if kind in (GDS_BGNLIB, GDS_BGNSTR):
            if length != GDS_DATE_RECORD:
                raise ManifestError(f"{path}: date record of {length} bytes at byte {position},"
                                    f" not {GDS_DATE_RECORD}")
            blanked[position + 4:position + length] = bytes(length - 4)
            if kind == GDS_BGNLIB:
                libraries += 1
            else:
                cells += 1
        position += length
        if kind == GDS_ENDLIB:
            break
    else:
        raise ManifestError(f"{path}: no ENDLIB record")

    # KLayout writes nothing after ENDLIB, but other writers pad the last block with zeros.
    if any(data[position:]):
        raise ManifestError(f"{path}: {size - position} bytes after ENDLIB that are not padding")
    if libraries != 1 or cells == 0:
        raise ManifestError(f"{path}: left-out rule matched {libraries} BGNLIB and {cells} BGNSTR records,"
                            " where one BGNLIB and at least one BGNSTR must stand")
    return bytes(blanked), libraries + cells


def entry(path, name):
    if not os.path.isfile(path):
        raise ManifestError(f"{name} is missing: {path}")
    with open(path, "rb") as file:
        data = file.read()
    if not data:
        raise ManifestError(f"{name} is empty: {path}")
    row = {"bytes": str(len(data)), "MD5": hashlib.md5(data).hexdigest(),
           "MD5 without left-out fields": "", "left out": ""}
    if path.endswith(".gds"):
        blanked, records = gds_blank_dates(data, path)
        row["MD5 without left-out fields"] = hashlib.md5(blanked).hexdigest()
        row["left out"] = f"{records} dates"
    return row


def simple_table(title, columns, rows):
    widths = [max([len(column)] + [len(row[index]) for row in rows]) for index, column in enumerate(columns)]
    border = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    text = [f".. table:: {title}", "", border, line(columns), border]
    text += [line(row) for row in rows]
    text += [border, ""]
    return "\n".join(text)


def write(arguments):
    suffixes = arguments.views.split()
    if not suffixes:
        raise ManifestError("no view suffixes given")
    build = arguments.build
    sections = []
    problems = []
    for name, views, final_def in arguments.release:
        rows = []
        for suffix in suffixes:
            file = arguments.design + suffix
            try:
                row = entry(os.path.join(views, file), f"release {name} {file}")
            except ManifestError as error:
                problems.append(str(error))
                continue
            rows.append([f"``{file}``"] + [row[column] for column in COLUMNS[1:]])
        try:
            row = entry(final_def, f"release {name} final DEF")
            rows.append([DEF_ROW] + [row[column] for column in COLUMNS[1:]])
        except ManifestError as error:
            problems.append(str(error))
        folder = os.path.relpath(views, build)
        def_path = os.path.relpath(final_def, build)
        heading = f"Release {name}"
        sections.append(
            f"{heading}\n{'=' * len(heading)}\n\n"
            f"Views in ``{folder}``, written from the final DEF ``{def_path}``.\n\n"
            + simple_table(f"Release {name} views", COLUMNS, rows))
    if problems:
        raise ManifestError("\n".join(problems))

    left_out_rows = [[f"``{arguments.design}{suffix}``", record, field] for suffix, record, field in LEFT_OUT]
    title = "Berneray-PRM hand-off views"
    text = (
        GENERATED + "\n" + "=" * len(title) + "\n" + title + "\n" + "=" * len(title) + "\n\n"
        "``make release`` writes the hand-off views of every release of ``prm`` into a folder of its own.\n"
        "This list gives the size and MD5 of each view as a release run wrote it, and the MD5 of the final\n"
        "DEF that the views come from. A chip team can check the files it received against it, and the\n"
        "next release run compares its own views with it (``make manifest``). Which build each release is\n"
        "stands in the release notes (Berneray-PRM releases). Folders are named from the build folder,\n"
        "``build`` by default.\n\n"
        "Left-out fields\n===============\n\n"
        "The text views hold no date, user, host or path, and the ``*DATE`` line of the parasitics is\n"
        "written empty. Their headers name the layout tool and its version, and those lines are compared\n"
        "like every other, so a new tool version shows as a difference.\n\n"
        "The GDS stream is the only view with a date: the stream merge stamps the time of writing into\n"
        "the library header and into the header of every cell. Those dates are blanked before the second\n"
        "MD5 of the GDS is taken, and the compare judges the GDS by that MD5. Every other byte of every\n"
        "view counts.\n\n"
        + simple_table(LEFT_OUT_TITLE, LEFT_OUT_COLUMNS, left_out_rows) + "\n"
        + "\n".join(sections))

    temporary = arguments.output + ".part"
    with open(temporary, "w") as file:
        file.write(text)
    os.replace(temporary, arguments.output)
    names = ", ".join(name for name, _, _ in arguments.release)
    print(f"ok   manifest: {arguments.output} lists {len(suffixes)} views and the final DEF"
          f" of releases {names}")


def read_tables(path):
    """Every simple table of a manifest by its title, as lists of cell lists."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ManifestError(f"cannot read {path} ({error.strerror})")
    tables = {}
    index = 0
    while index < len(lines):
        title = re.match(r"^\.\. table:: (.+)$", lines[index])
        index += 1
        if not title:
            continue
        while index < len(lines) and not lines[index].strip():
            index += 1
        borders = []
        body = []
        while index < len(lines) and lines[index].strip():
            if re.fullmatch(r"\s*=+( +=+)*\s*", lines[index]):
                borders.append(lines[index])
            else:
                body.append(lines[index])
            index += 1
        if len(borders) != 3 or len(set(borders)) != 1 or len(body) < 1:
            raise ManifestError(f"{path}: table {title.group(1)!r} is not a simple table with a header")
        spans = [match.span() for match in re.finditer(r"=+", borders[0])]
        rows = []
        for line in body:
            if line[:spans[0][0]].strip():
                raise ManifestError(f"{path}: text left of the table in {line.strip()!r}")
            gaps = [line[end:following[0]] for (_, end), following in zip(spans, spans[1:])]
            if any(gap.strip() for gap in gaps):
                raise ManifestError(f"{path}: a cell runs past its column in {line.strip()!r}")
            cells = [line[start:end].strip() for start, end in spans[:-1]] + [line[spans[-1][0]:].strip()]
            rows.append(cells)
        if title.group(1) in tables:
            raise ManifestError(f"{path}: two tables titled {title.group(1)!r}")
        tables[title.group(1)] = rows
    return tables


def read_manifest(path):
    tables = read_tables(path)
    if LEFT_OUT_TITLE not in tables or tables[LEFT_OUT_TITLE][0] != LEFT_OUT_COLUMNS:
        raise ManifestError(f"{path}: no table {LEFT_OUT_TITLE!r} with columns {LEFT_OUT_COLUMNS}")
    releases = {}
    for title, rows in tables.items():
        release = re.fullmatch(r"Release (\S+) views", title)
        if not release:
            continue
        if rows[0] != COLUMNS:
            raise ManifestError(f"{path}: table {title!r} has columns {rows[0]}, not {COLUMNS}")
        files = {}
        for cells in rows[1:]:
            file, size, md5, blanked, left_out = cells
            if not re.fullmatch(r"\d+", size) or not re.fullmatch(r"[0-9a-f]{32}", md5) \
                    or not re.fullmatch(r"([0-9a-f]{32})?", blanked) or bool(blanked) != bool(left_out):
                raise ManifestError(f"{path}: row {cells} of {title!r} cannot be read")
            file = file.strip("`")
            if file in files:
                raise ManifestError(f"{path}: {file} stands twice in {title!r}")
            files[file] = cells[1:]
        if DEF_ROW not in files or len(files) < 2:
            raise ManifestError(f"{path}: table {title!r} lacks views or the final DEF")
        releases[release.group(1)] = files
    if not releases:
        raise ManifestError(f"{path}: no release table")
    return tables[LEFT_OUT_TITLE][1:], releases


def compare(arguments):
    reference_rules, reference = read_manifest(arguments.reference)
    build_rules, build = read_manifest(arguments.build_manifest)
    names = sorted(set(reference) | set(build))
    differences = []
    explained = []
    equal = 0

    if reference_rules != build_rules:
        differences.append(f"left-out fields {build_rules} against {reference_rules}")
    for name in names:
        if name not in reference or name not in build:
            where = arguments.reference if name not in reference else arguments.build_manifest
            differences.append(f"release {name}: not in {where}")
            continue
        for file in sorted(set(reference[name]) | set(build[name])):
            if file not in reference[name] or file not in build[name]:
                where = arguments.reference if file not in reference[name] else arguments.build_manifest
                differences.append(f"release {name} {file}: not in {where}")
                continue
            size, md5, blanked, left_out = build[name][file]
            old_size, old_md5, old_blanked, old_left_out = reference[name][file]
            if (size, md5) == (old_size, old_md5):
                equal += 1
            elif blanked and (size, blanked, left_out) == (old_size, old_blanked, old_left_out):
                explained.append(f"release {name} {file}: equal apart from its {left_out}")
            else:
                built = f"{size} bytes, MD5 {md5}"
                listed = f"{old_size} bytes, MD5 {old_md5}"
                if blanked or old_blanked:
                    built += f" ({blanked or 'none'} without left-out fields)"
                    listed += f" ({old_blanked or 'none'})"
                differences.append(f"release {name} {file}: {built} against {listed}")

    for line in explained:
        print(f"ok   {line}")
    for line in differences:
        print(f"DIFF {line}")
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"FAIL manifest: {count} between {arguments.build_manifest}"
              f" and {arguments.reference} in releases {', '.join(names)}")
        sys.exit(1)
    print(f"ok   manifest: {equal + len(explained)} files of releases {', '.join(names)} equal to"
          f" {arguments.reference}, {len(explained)} of them apart from their left-out fields")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write", help="list the views of a build")
    writer.add_argument("--build", required=True, help="build folder, which the listed paths count from")
    writer.add_argument("--design", required=True)
    writer.add_argument("--views", required=True, help="view suffixes, such as '.gds .v _SS.lib'")
    writer.add_argument("--release", nargs=3, action="append", required=True,
                        metavar=("NAME", "VIEWS_DIR", "FINAL_DEF"))
    writer.add_argument("--output", required=True)
    comparer = modes.add_parser("compare", help="compare a build's manifest with the committed one")
    comparer.add_argument("reference")
    comparer.add_argument("build_manifest")
    arguments = parser.parse_args()

    try:
        if arguments.mode == "write":
            try:
                os.remove(arguments.output)
            except FileNotFoundError:
                pass
            write(arguments)
        else:
            compare(arguments)
    except ManifestError as error:
        for line in str(error).splitlines():
            print(f"FAIL manifest: {line}")
        sys.exit(1)


if __name__ == "__main__":
    main()
