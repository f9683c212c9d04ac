#!/usr/bin/env python3
"""Floating-point sanity figures for the chest model: transforms and estimator NMSE."""

import argparse

import numpy as np

import channel
import chest_model as cm


def db(ratio):
    return 10 * np.log10(ratio)


def transforms(rng, trials):
    print("Transforms against numpy.fft")

    errors = []
    powers = []
    for _ in range(trials):
        bins = rng.integers(-8000, 8000, 1024) + 1j * rng.integers(-8000, 8000, 1024)
        x_i, x_q = cm.inverse_transform(cm.pack_word(bins.real, bins.imag).reshape(4, 256).T)
        got = np.zeros(1024, complex)
        got[cm.DIGIT_REVERSE] = x_i + 1j * x_q
        reference = np.fft.ifft(bins)
        errors.append(got - reference)
        powers.append(np.mean(np.abs(reference) ** 2))
    errors = np.array(errors)
    print("  inverse, uniform +-8000 bins: error rms %.2f LSB, max %.2f LSB, %.1f dB below "
          "the output, mean error (%.2f, %.2f) LSB"
          % (np.sqrt(np.mean(np.abs(errors) ** 2)), np.abs(errors).max(),
             -db(np.mean(np.abs(errors) ** 2) / np.mean(powers)),
             errors.real.mean(), errors.imag.mean()))

    for label, density, amplitude in (("sparse, 24 taps of +-2000", 24, 2000),
                                      ("dense, 1024 taps of +-300", 1024, 300)):
        errors = []
        powers = []
        for _ in range(trials):
            taps = np.zeros(1024, complex)
            where = rng.choice(1024, density, replace=False)
            taps[where] = (rng.integers(-amplitude, amplitude, density)
                           + 1j * rng.integers(-amplitude, amplitude, density))
            b_i, b_q = cm.forward_transform(taps.real.astype(np.int64)[cm.DIGIT_REVERSE],
                                            taps.imag.astype(np.int64)[cm.DIGIT_REVERSE],
                                            np.ones(1024, bool))
            reference = np.fft.fft(taps)
            errors.append(b_i + 1j * b_q - reference)
            powers.append(np.mean(np.abs(reference) ** 2))
        errors = np.array(errors)
        mean_error = errors.mean(axis=0)
        print("  forward, %s: error rms %.1f LSB (%.1f dB below the output), max %.0f LSB, "
              "mean error at bin 0 (%.0f, %.0f) LSB"
              % (label, np.sqrt(np.mean(np.abs(errors) ** 2)),
                 -db(np.mean(np.abs(errors) ** 2) / np.mean(powers)), np.abs(errors).max(),
                 mean_error[0].real, mean_error[0].imag))


def estimator(rng, trials, snr_db, cpe_step_deg):
    settings_a = dict(cs_ref=0, port_cs=(0, 6), win_start=(1016, 504), win_len=(64, 64))
    residual = np.zeros(4)
    nmse_pass = np.zeros(3)
    nmse_port = np.zeros(2)
    nmse_float = np.zeros(2)
    subcarriers = np.arange(792)
    for _ in range(trials):
        settings = cm.Settings(roots=channel.hopping_roots(rng, 787), **settings_a)
        words, truth = channel.srs_resource(rng, settings, snr_db=snr_db,
                                            cpe_step_deg=cpe_step_deg)
        lane = cm.run_lane(words, settings)

        # residual phase error of each symbol against the mean
        phases = lane.phases + [(lane.phases[2] + lane.corrections[2]) & 0xFFFF]
        for index, theta in enumerate(phases):
            error = np.angle(np.exp(1j * (2 * np.pi * theta / 65536 - truth.cpe)))
            error -= np.angle(np.mean(np.exp(1j * error)))
            residual[index] += np.mean(np.degrees(error) ** 2)

        # lane estimate against the true combined channel, common phase aligned
        combined = truth.scale * sum(truth.channels[p] * np.exp(2j * np.pi * settings.port_cs[p]
                                                                * subcarriers / 12)
                                     for p in range(2))
        for index in range(3):
            estimate = lane.estimates[index][0] + 1j * lane.estimates[index][1]
            rotation = np.exp(1j * np.angle(np.vdot(combined, estimate)))
            nmse_pass[index] += (np.sum(np.abs(estimate - rotation * combined) ** 2)
                                 / np.sum(np.abs(combined) ** 2))

        # denoised ports against each port's channel, and against a float denoiser
        result = cm.denoise(lane.memory, lane.header)
        profile = np.zeros(1024, complex)
        profile[cm.DIGIT_REVERSE] = result.profile[0] + 1j * result.profile[1]
        for port in range(2):
            output = result.ports[port].out_i + 1j * result.ports[port].out_q
            reference = truth.scale * truth.channels[port]
            rotation = np.exp(1j * np.angle(np.vdot(reference, output)))
            nmse_port[port] += (np.sum(np.abs(output - rotation * reference) ** 2)
                                / np.sum(np.abs(reference) ** 2))
            keep = (cm.in_window(np.arange(1024), settings.win_start[port], settings.win_len[port])
                    & (np.abs(profile.real) + np.abs(profile.imag) > result.threshold))
            ideal = (np.fft.fft(np.where(keep, profile, 0))[:792]
                     * np.exp(-2j * np.pi * settings.port_cs[port] * subcarriers / 12))
            nmse_float[port] += np.sum(np.abs(output - ideal) ** 2) / np.sum(np.abs(ideal) ** 2)

    residual = np.sqrt(residual / trials)
    print("  %5.1f dB  %4.0f deg | %5.2f %5.2f %5.2f %5.2f | %6.1f %6.1f %6.1f | %6.1f %6.1f | %6.1f %6.1f"
          % ((snr_db, cpe_step_deg) + tuple(residual) + tuple(db(nmse_pass / trials))
             + tuple(db(nmse_port / trials)) + tuple(db(nmse_float / trials))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=40)
    args = parser.parse_args()
    rng = np.random.default_rng(7)

    transforms(rng, 8)

    print("\nEstimator, 4 symbols of 792 REs, two ports (shift 0 and 6), %d resources each"
          % args.trials)
    print("  residual phase error rms in degrees before pass 0, 1, 2 and after pass 2;")
    print("  lane NMSE in dB after pass 0 (no derotation), 1 and 2;")
    print("  denoised NMSE in dB of port 0 and 1 against the channel, and against a float denoiser")
    print("    SNR     CPE step | residual phase (deg)    | lane NMSE (dB)       | ports (dB)    | fixed vs float")
    for snr_db, cpe_step_deg in ((30, 0), (30, 10), (30, 30), (30, 60), (20, 10), (20, 30),
                                 (10, 30), (0, 10), (0, 30)):
        estimator(rng, args.trials, snr_db, cpe_step_deg)


if __name__ == "__main__":
    main()
