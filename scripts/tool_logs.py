import subprocess


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def last_lines(log, count=15):
    with open(log, errors="replace") as handle:
        return "".join(handle.readlines()[-count:])
